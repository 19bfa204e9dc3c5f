#!/usr/bin/env bash
# usage: reset_sim.sh OUT_DIR [PATCH]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$(mkdir -p "$1" && cd "$1" && pwd)
patch_file=${2:-}
timeout_s=${RESET_SIM_TIMEOUT:-600}

for tool in yosys iverilog vvp; do
  command -v $tool > /dev/null || { echo "RESET FAIL: $tool not found"; exit 1; }
done

# sources, patched in a copy for a bad case
rtl=$root/rtl
if [ -n "$patch_file" ]; then
  rm -rf "$out/rtl"
  cp -r "$root/rtl" "$out/rtl"
  patch -s -p1 -d "$out" < "$patch_file"
  rtl=$out/rtl
fi

# Yosys writes plain Verilog that Icarus can read. Registers keep no initial
# value and case selectors become mux trees, so an X select gives X. Register
# arrays become flops too, because Icarus skips an array write whose enable or
# address is X instead of making the word X. The SHA message window and the
# key words stay arrays: they hold only data, and as flops they tripled the
# run time.
cat > "$out/convert.ys" <<EOF
read_verilog -lib $root/tb/scan/icg_cells.v
read_verilog -sv -lib $(echo $rtl/macros/*.sv)
read_slang --no-proc --keep-hierarchy --top pae_top $(echo $rtl/*.sv)
hierarchy -top pae_top
proc -norom
memory_collect
memory_map t:\$mem_v2 n:window %d n:key_words %d
pmuxtree
bwmuxmap
opt_clean
write_verilog -noattr $out/pae_top.v
EOF
nice yosys -q -l "$out/convert.log" "$out/convert.ys"

if grep -q -E '^\s*initial\b|^\s*reg\b[^;]*=' "$out/pae_top.v"; then
  echo "RESET FAIL: the converted netlist gives registers an initial value"
  exit 1
fi

nice iverilog -g2012 -o "$out/reset.vvp" -s pae_reset_tb \
  "$root/tb/reset/pae_reset_tb.sv" "$out/pae_top.v" $rtl/macros/*.sv "$root/tb/scan/icg_cells.v"

status=0
nice timeout "$timeout_s" vvp -n "$out/reset.vvp" > "$out/reset.log" 2>&1 || status=$?
cat "$out/reset.log"
if [ $status -ne 0 ]; then
  echo "RESET FAIL: vvp ended with status $status"
  exit 1
fi
grep -q '^RESET PASS' "$out/reset.log"
