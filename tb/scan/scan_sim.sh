#!/usr/bin/env bash
# usage: scan_sim.sh OUT_DIR TOP CHAINS "NETLISTS" REPORT INSTANCE OFFSET [REPORT INSTANCE OFFSET ...]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$(mkdir -p "$1" && cd "$1" && pwd)
top=$2
chains=$3
netlists=$4
shift 4
timeout_s=${SCAN_SIM_TIMEOUT:-3600}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

for tool in yosys verilator python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in $netlists; do
  [ -s "$file" ] || fail "no netlist $file"
done
for ((index = 1; index <= $#; index += 3)); do
  [ -s "${!index}" ] || fail "no chain report ${!index}"
done

# cell models from the kit's Liberty, which has no function for the clock gate
libs=""
for flavour in LVT SLVT RVT; do
  libs="$libs $(echo $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_TT_nldm_*.lib*)"
done
nice yosys -q -l "$out/cells.log" -p "read_liberty -ignore_miss_func $libs; write_verilog -noattr $out/cells.v"

python3 "$root/tb/scan/chains.py" "$out/chains.svh" "$chains" "$@"

# The top builds the partition once, as a block of its own, for its eight
# instances. The partition's own run reads its flops from the bench, which a
# separate block would not allow.
options=""
makefile=Vscan_tb.mk
target=scan_sim
if [ "$top" = pae_top ]; then
  cat > "$out/scan.vlt" <<EOF
\`verilator_config
hier_block -module "pae_port"
EOF
  options="+define+PAE_SCAN_TOP --hierarchical $out/scan.vlt"
  makefile=Vscan_tb_hier.mk
  target=hier_build
fi

# Verilation and the C++ build run as two steps. Verilator's own build of a
# hierarchical model verilates the block twice at once and compiles its
# library from two makes when it runs in parallel, which broke the build now
# and then. Verilated first, every block is up to date before the parallel
# build starts.
rm -rf "$out/obj"
nice timeout "$timeout_s" verilator --cc --exe --main --timing -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique --top-module scan_tb -Mdir "$out/obj" -I"$out" $options \
  --output-split 20000 -o scan_sim \
  "$out/cells.v" "$root/tb/scan/icg_cells.v" "$root"/rtl/macros/*.sv $netlists \
  "$root/tb/scan/scan_tb.sv" > "$out/build.log" 2>&1 || fail "the verilation failed, see $out/build.log"

# C++ is compiled without optimization, which halves the build and costs the
# short run nothing.
nice timeout "$timeout_s" make -C "$out/obj" -j 2 -f $makefile $target OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 \
  >> "$out/build.log" 2>&1 || fail "the build failed, see $out/build.log"

# two random starts, so that a bit that does not come from the pattern shows
status=0
for seed in 1 2; do
  nice timeout "$timeout_s" "$out/obj/scan_sim" +verilator+rand+reset+2 +verilator+seed+$seed > "$out/run_$seed.log" 2>&1 || status=1
  grep -v '^- ' "$out/run_$seed.log"
  grep -q '^SCAN PASS' "$out/run_$seed.log" || status=1
done

# A net with two drivers leaves the winner to the simulator.
if grep -q 'MULTIDRIVEN' "$out/build.log"; then
  grep -A12 'MULTIDRIVEN' "$out/build.log" | grep -E '^%Warning-MULTIDRIVEN|^ *[0-9]+ \| ' | head -60
  fail "nets with more than one driver"
fi
[ $status -eq 0 ] || fail "see $out/run_1.log and $out/run_2.log"
