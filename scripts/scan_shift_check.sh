#!/bin/bash
# scan shift through every chain of the gate-level netlist, against the chain list
set -uo pipefail

netlist=${SCAN_NETLIST:-build/flow/6_final.v}
chains=${SCAN_CHAINS:-build/flow/scan_chains.txt}
work=${SCAN_WORK:-build/scan-shift}
threads=${SCAN_THREADS:-8}
liberty=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
project=$(cd "$(dirname "$0")/.." && pwd)

fail() {
  echo "FAIL $*"
  exit 1
}

for tool in python3 yosys verilator timeout make; do
  command -v "$tool" >/dev/null || fail "missing tool $tool"
done
for file in "$netlist" "$chains" "$project/tb/models/ICGx2_ASAP7_75t_L.sv" "$project/tb/models/fakeram7_64x256.sv"; do
  [ -f "$file" ] || fail "missing file $file"
done
[ -d "$liberty" ] || fail "missing Liberty folder $liberty"

rm -rf "$work"
mkdir -p "$work"
netlist=$(realpath "$netlist")
chains=$(realpath "$chains")
work=$(realpath "$work")
started=$SECONDS

# testbench and stimulus from the chain list
python3 "$project/scripts/scan_shift_tb.py" prepare --netlist "$netlist" --chains "$chains" --work "$work" || exit 1

# logic cells from the typical-corner Liberty, clock gates and the SRAM from the project models
libraries=$(ls "$liberty"/asap7sc7p5t_*_TT_nldm_*.lib* | grep -v _SRAM_)
[ -n "$libraries" ] || fail "no typical-corner Liberty in $liberty"
logic_cells=$(grep -v -e '^ICG' -e '^fakeram7_64x256$' "$work/cells.txt" | tr '\n' ' ')
script=""
for library in $libraries; do
  script+="read_liberty -ignore_miss_func $library; "
done
timeout 300 yosys -q -l "$work/models.log" -p "$script select $logic_cells; write_verilog -noattr -selected $work/cells.v" \
  > /dev/null 2>&1 || fail "cell models: yosys failed, see $work/models.log"
for cell in $logic_cells; do
  grep -q "^module $cell(" "$work/cells.v" || fail "cell models: no Liberty model for $cell"
done
models=("$work/cells.v" "$project/tb/models/fakeram7_64x256.sv")
for cell in $(grep '^ICG' "$work/cells.txt"); do
  sed "s/^module ICGx2_ASAP7_75t_L\b/module $cell/" "$project/tb/models/ICGx2_ASAP7_75t_L.sv" > "$work/$cell.sv"
  models+=("$work/$cell.sv")
done

# the clock tree is zero-delay logic, which Verilator settles before any flop samples
echo "scan: building the model"
timeout 900 verilator --binary -j "$threads" --top-module scan_shift_tb --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Werror-MULTIDRIVEN \
  --Mdir "$work/obj" -o scan_shift "${models[@]}" "$netlist" "$work/scan_shift_tb.sv" \
  > "$work/build.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "model build timed out after 900 s"

# two drivers on one net would let the simulator pick a winner, so the check stops there
if grep -q '%Error-MULTIDRIVEN' "$work/build.log"; then
  grep -A6 '%Error-MULTIDRIVEN' "$work/build.log" | grep -E 'MULTIDRIVEN|^ *[0-9]+ \|' | head -n 12
  fail "netlist drives a net from more than one cell, see $work/build.log"
fi
[ $status -eq 0 ] || { tail -n 20 "$work/build.log"; fail "model build failed, see $work/build.log"; }

echo "scan: shifting"
(cd "$work" && timeout 300 ./obj/scan_shift > sim.log 2>&1)
status=$?
[ $status -eq 124 ] && fail "simulation timed out after 300 s"
[ $status -eq 0 ] || { tail -n 20 "$work/sim.log"; fail "simulation failed, see $work/sim.log"; }
grep -q '^scan shift simulation done' "$work/sim.log" || fail "simulation did not finish, see $work/sim.log"

echo "scan: model built and shifted in $((SECONDS - started)) s"

python3 "$project/scripts/scan_shift_tb.py" check --work "$work" | tee "$work/report.txt"
exit "${PIPESTATUS[0]}"
