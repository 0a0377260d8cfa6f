#!/bin/bash
# Scan shift simulation
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-${NETLIST:-build/flow/final.v}}
out=${SCAN_SHIFT_DIR:-build/scan_shift}
report=${SCAN_REPORT:-build/flow/reports/scan_chains.txt}
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
models="tb/models/ICGx2_ASAP7_75t_L.v tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v tb/models/fakeregfile_64x64.v"
start=$SECONDS

fail() {
  echo "scan_shift: FAIL $*"
  exit 1
}

# Check the tools and inputs
for tool in python3 yosys iverilog vvp timeout; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
[ -f "$netlist" ] || fail "no netlist $netlist"
for model in $models; do
  [ -f "$model" ] || fail "no model $model"
done
mkdir -p "$out" || fail "cannot create $out"
rm -f "$out"/cells.v "$out"/stubs.v "$out"/scan_shift_dut.svh "$out"/chains.txt "$out"/scan_shift.vvp

# Read the cell functions of all three flavours
# The clock gates have no function in the Liberty, so read_liberty leaves them out and a model stands in.
commands=""
for vt in L R SL; do
  for lib in AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
             OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
             SEQ_${vt}VT_SS_nldm_220123.lib; do
    [ -f "$lib_dir/asap7sc7p5t_$lib" ] || fail "no Liberty $lib_dir/asap7sc7p5t_$lib"
    commands="$commands read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_$lib;"
  done
done
echo "scan_shift: reading the cell Liberty"
yosys -q -l "$out/cells.log" -p "$commands write_verilog -noattr $out/cells.v" >/dev/null \
  || fail "yosys could not read the cell Liberty, see $out/cells.log"

# Trace the chains
python3 scripts/scan_shift.py --netlist "$netlist" --cells "$out/cells.v" --models $models \
  --out "$out" --chains 16 --report "$report" || exit 1
flops=$(awk '{ total += $2 } END { print total }' "$out/chains.txt")

# Build the simulation
echo "scan_shift: compiling $netlist"
timeout 600 iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb -I "$out" \
  tb/scan_shift_tb.sv "$netlist" "$out/cells.v" "$out/stubs.v" $models > "$out/compile.log" 2>&1
status=$?
grep -v "^$" "$out/compile.log" | head -20
[ $status -ne 124 ] || fail "compile timed out after 600 s"
[ $status -eq 0 ] || fail "iverilog exit $status, see $out/compile.log"

# Shift
echo "scan_shift: simulation start"
timeout 600 vvp -n "$out/scan_shift.vvp" +chains="$out/chains.txt" 2>&1 | tee "$out/scan_shift.log"
status=$?
[ $status -ne 124 ] || fail "simulation timed out after 600 s"
[ $status -eq 0 ] || fail "vvp exit $status"
if grep -q "FAIL" "$out/scan_shift.log"; then
  chains=$(awk '/mismatches, FAIL/ { printf "%s%d", separator, $3; separator = "," }' "$out/scan_shift.log")
  [ -z "$chains" ] || fail "shift mismatch on chains $chains, see $out/scan_shift.log"
  fail "$(grep -m1 FAIL "$out/scan_shift.log" | sed 's/^scan_shift: FAIL //'), see $out/scan_shift.log"
fi
grep -q "^scan_shift_tb: PASS 16 chains, $flops flops$" "$out/scan_shift.log" \
  || fail "the simulation gave no result"

echo "scan_shift: done in $((SECONDS - start)) s"
echo "scan_shift: PASS 16 chains, $flops flops"
