#!/usr/bin/env bash
# usage: bist_sim.sh OUT_DIR "NETLISTS" [PARTITION_MODULE ...]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$(mkdir -p "$1" && cd "$1" && pwd)
netlists=$2
shift 2
port_modules=${*:-pae_port}
build_timeout_s=${BIST_BUILD_TIMEOUT:-7200}
run_timeout_s=${BIST_RUN_TIMEOUT:-7200}
optimize=${BIST_OPT:--O1}
seeds=${BIST_SEEDS:-0 1}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

fail() {
  echo "BIST FAIL: $*"
  exit 1
}

for tool in yosys verilator python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in $netlists; do
  [ -s "$file" ] || fail "no netlist $file"
done

# copies without nets named as instances, held to the SRAMs of status word 8
mkdir -p "$out/netlists"
copies=""
index=0
for file in $netlists; do
  index=$((index + 1))
  copy="$out/netlists/netlist_$index.v"
  python3 "$root/tb/bist/sim_netlist.py" "$file" "$copy" || fail "could not copy $file"
  copies="$copies $copy"
done
python3 "$root/tb/bist/bist_check.py" netlist $copies || fail "the netlists do not hold the SRAMs that status word 8 reports"

# cell models from the kit's Liberty, which has no function for the clock gate
libs=""
for flavour in LVT SLVT RVT; do
  libs="$libs $(echo $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_TT_nldm_*.lib*)"
done
nice yosys -q -l "$out/cells.log" -p "read_liberty -ignore_miss_func $libs; write_verilog -noattr $out/cells.v" \
  || fail "no cell models, see $out/cells.log"

# each partition module built once for all its instances
{
  echo '`verilator_config'
  for module in $port_modules; do
    echo "hier_block -module \"$module\""
  done
} > "$out/bist.vlt"

# Verilator's own build of a hierarchical model starts the top's make while
# the blocks' libraries are still compiling, and both then write to the same
# block folder. The model is therefore converted first and built by one make.
rm -rf "$out/obj"
start=$(date +%s)
status=0
nice timeout "$build_timeout_s" verilator --cc --exe --main --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique --timescale 1ns/1ps --top-module pae_tb -Mdir "$out/obj" --hierarchical "$out/bist.vlt" \
  --output-split 20000 -MAKEFLAGS "OPT_FAST=$optimize OPT_SLOW=-O0 OPT_GLOBAL=-O0" -o bist_sim \
  "$out/cells.v" "$root/tb/scan/icg_cells.v" "$root"/rtl/macros/*.sv $copies \
  "$root/tb/pae_tb_pkg.sv" "$root/tb/pae_tb.sv" > "$out/build.log" 2>&1 || status=$?
left=$(( start + build_timeout_s - $(date +%s) ))
if [ $status -eq 0 ] && [ $left -gt 0 ]; then
  nice timeout "$left" make -C "$out/obj" -f Vpae_tb_hier.mk -j 2 OPT_FAST=$optimize OPT_SLOW=-O0 OPT_GLOBAL=-O0 hier_build \
    >> "$out/build.log" 2>&1 || status=$?
fi
echo "bist: build took $(( $(date +%s) - start )) s"
[ $status -ne 124 ] && [ $left -gt 0 ] || fail "the build timed out after $build_timeout_s s, see $out/build.log"
[ $status -eq 0 ] || fail "the build failed, see $out/build.log"
[ -x "$out/obj/bist_sim" ] || fail "the build wrote no simulator, see $out/build.log"

# A net with two drivers leaves the winner to the simulator.
if grep -q 'MULTIDRIVEN' "$out/build.log"; then
  grep -A12 'MULTIDRIVEN' "$out/build.log" | grep -E '^%Warning-MULTIDRIVEN|^ *[0-9]+ \| ' | head -60
  fail "nets with more than one driver"
fi

# seed 0 starts every register and SRAM at zero, any other from random values
logs=""
for seed in $seeds; do
  plusargs="+test=bist +period_ns=1.176"
  [ "$seed" = 0 ] || plusargs="$plusargs +verilator+rand+reset+2 +verilator+seed+$seed"
  log="$out/run_$seed.log"
  start=$(date +%s)
  status=0
  (cd "$root" && nice timeout "$run_timeout_s" "$out/obj/bist_sim" $plusargs) > "$log" 2>&1 || status=$?
  echo "bist: run with seed $seed took $(( $(date +%s) - start )) s"
  grep -v '^$' "$log" || true
  [ $status -ne 124 ] || fail "the run with seed $seed timed out after $run_timeout_s s, see $log"
  [ $status -eq 0 ] || fail "the simulator ended with status $status, see $log"
  logs="$logs $log"
done

python3 "$root/tb/bist/bist_check.py" log $logs
