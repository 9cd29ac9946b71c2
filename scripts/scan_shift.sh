#!/usr/bin/env bash
set -euo pipefail

scan_db=${SCAN_DB:-${BUILD_DIR:-build/ttdbf}/6_final.odb}
scan_dir=${SCAN_DIR:-build/scan}
threads=${SCAN_THREADS:-2}
time_limit=${SCAN_TIME_LIMIT:-900}

fail() {
  echo "SCAN_SHIFT result FAIL: $*"
  exit 1
}

seconds() {
  echo $((SECONDS - $1))
}

# TOOLS AND FILES
for tool in openroad yosys verilator timeout; do
  command -v "$tool" >/dev/null || fail "$tool is not on PATH"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -r "$scan_db" ] || fail "no database at $scan_db"
cell_liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_liberty=()
for macro in RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist; do
  sram_liberty+=("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib")
done
for file in "$cell_liberty" "${sram_liberty[@]}" tb/scan/scan_shift_tb.sv tb/scan/sg13g2_slgcp_1.sv scripts/scan_shift.tcl; do
  [ -r "$file" ] || fail "missing $file"
done

echo "SCAN_SHIFT database $scan_db, $(verilator --version)"

# Outputs of an earlier run are removed, so that none can stand in for this one.
mkdir -p "$scan_dir"
rm -rf "$scan_dir/obj" "$scan_dir"/{ttdbf_scan.v,lengths.args,cells.v,macros.v,trace.log,models.log,build.log,run_*.log}

# NETLIST AND CHAIN LENGTHS
# A trace problem fails the run at the end, after the simulation has shown what the broken chain does.
start=$SECONDS
trace_status=0
SCAN_DB=$scan_db SCAN_DIR=$scan_dir timeout "$time_limit" \
  openroad -no_init -no_splash -exit -threads "$threads" -log "$scan_dir/trace.log" scripts/scan_shift.tcl \
  >/dev/null 2>&1 || trace_status=$?
grep '^SCAN_SHIFT' "$scan_dir/trace.log" || true
[ "$trace_status" -ne 124 ] || fail "openroad timed out after $time_limit s"
[ -s "$scan_dir/ttdbf_scan.v" ] && [ -s "$scan_dir/lengths.args" ] \
  || fail "openroad ended with status $trace_status before writing the netlist, see $scan_dir/trace.log"
netlist_time=$(seconds $start)

# CELL MODELS
# Cells come from the kit's Liberty functions and the SRAMs are empty boxes, since no chain passes through them.
# read_liberty leaves out the clock gate, whose model is in tb/scan.
start=$SECONDS
status=0
timeout "$time_limit" yosys -q -l "$scan_dir/models.log" -p "
  read_liberty -ignore_miss_func $cell_liberty
  write_verilog -noattr $scan_dir/cells.v
  design -reset
  read_liberty -lib ${sram_liberty[*]}
  write_verilog -noattr -blackboxes $scan_dir/macros.v" || status=$?
[ "$status" -ne 124 ] || fail "yosys timed out after $time_limit s"
[ "$status" -eq 0 ] || fail "yosys could not write the cell models, see $scan_dir/models.log"

# BUILD
status=0
timeout "$time_limit" verilator --binary -j "$threads" --top-module scan_shift_tb --timescale 1ns/1ps \
  --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
  -Mdir "$scan_dir/obj" -o scan_shift \
  tb/scan/scan_shift_tb.sv tb/scan/sg13g2_slgcp_1.sv "$scan_dir/cells.v" "$scan_dir/macros.v" "$scan_dir/ttdbf_scan.v" \
  >"$scan_dir/build.log" 2>&1 || status=$?
[ "$status" -ne 124 ] || fail "the verilator build timed out after $time_limit s"
[ "$status" -eq 0 ] || { tail -20 "$scan_dir/build.log"; fail "the verilator build failed, see $scan_dir/build.log"; }
build_time=$(seconds $start)

# SIMULATION
# Every flop starts at one in the first run and at random in the second. A scan output that depends on the start
# state, as an unknown or floating bit would, then misses the expected sequence in at least one of them.
start=$SECONDS
read -r -a lengths <"$scan_dir/lengths.args"
sim_failed=0
for run in ones random; do
  case $run in
    ones) start_state=(+verilator+rand+reset+1) ;;
    random) start_state=(+verilator+rand+reset+2 +verilator+seed+20817) ;;
  esac
  status=0
  timeout "$time_limit" "$scan_dir/obj/scan_shift" "${lengths[@]}" "${start_state[@]}" \
    >"$scan_dir/run_$run.log" 2>&1 || status=$?
  echo "SCAN_SHIFT run $run"
  grep '^SCAN_SHIFT' "$scan_dir/run_$run.log" || true
  if [ "$status" -eq 124 ]; then
    echo "SCAN_SHIFT run $run timed out after $time_limit s"
    sim_failed=1
  elif grep -q '^SCAN_SHIFT chains FAIL' "$scan_dir/run_$run.log"; then
    sim_failed=1
  elif [ "$status" -ne 0 ] || ! grep -q '^SCAN_SHIFT chains PASS' "$scan_dir/run_$run.log"; then
    echo "SCAN_SHIFT run $run ended with status $status and no verdict, see $scan_dir/run_$run.log"
    sim_failed=1
  fi
done
echo "SCAN_SHIFT seconds netlist $netlist_time build $build_time simulation $(seconds $start)"

[ "$trace_status" -eq 0 ] || fail "the chain trace failed, see $scan_dir/trace.log"
[ "$sim_failed" -eq 0 ] || fail "the shift simulation failed, see $scan_dir/run_*.log"
echo "SCAN_SHIFT result PASS"
