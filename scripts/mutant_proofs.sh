#!/usr/bin/env bash

set -u

ROOT=$(cd "$(dirname "$0")/.." && pwd)
PROOFS=$ROOT/tests/mutant_proofs
BUILD=${MUTANT_PROOFS_BUILD:-$ROOT/build/mutant_proofs}
TIMEOUT=${MUTANT_PROOFS_TIMEOUT:-600}
KIND_DEPTH=30
BMC_DEPTH=120

MODE=survivors
case "${1:-}" in
  "") ;;
  --fault) MODE=fault ;;
  *) echo "usage: $0 [--fault]" >&2; exit 2 ;;
esac

# TOOLS
missing=""
for tool in yosys sby yosys-abc yosys-smtbmc yices-smt2 iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || missing="$missing $tool"
done
if [ -n "$missing" ]; then
  echo "MUTANT_PROOFS FAILED missing tools:$missing"
  exit 1
fi
mkdir -p "$BUILD" || { echo "MUTANT_PROOFS FAILED cannot create $BUILD"; exit 1; }

# UNITS
# Top module, RTL files, harness files, clocking and whether the clock gates become enable flops
unit_top() {
  case $1 in
    fft) echo fft_unit ;;
    reg_port) echo reg_port_unit ;;
    lane) echo lane_unit ;;
    lane_table) echo lane_table_unit ;;
    dispatch) echo dispatch_unit ;;
    synthesis) echo synthesis_unit ;;
    clock_gate) echo clock_gate_unit ;;
  esac
}

unit_rtl() {
  case $1 in
    fft) echo ttdbf_pkg.sv ttdbf_tables_pkg.sv ttdbf_reset_sync.sv ttdbf_mult.sv ttdbf_fft16.sv ;;
    reg_port) echo ttdbf_pkg.sv ttdbf_sync.sv ttdbf_reset_sync.sv ttdbf_reg_port.sv ;;
    lane) echo ttdbf_pkg.sv ttdbf_tables_pkg.sv ttdbf_reset_sync.sv ttdbf_mult.sv ttdbf_lane.sv ;;
    lane_table) echo ttdbf_pkg.sv ttdbf_tables_pkg.sv ttdbf_reset_sync.sv ttdbf_mult.sv ttdbf_lane.sv \
                     ttdbf_sram_1p256x48.sv ttdbf_steer_table.sv ;;
    dispatch) echo ttdbf_pkg.sv ttdbf_reset_sync.sv ttdbf_dispatch.sv ;;
    synthesis) echo ttdbf_tables_pkg.sv ttdbf_reset_sync.sv ttdbf_mult.sv ttdbf_sram_1p512x32.sv ttdbf_synthesis.sv \
                    ttdbf_beam_out.sv ;;
    clock_gate) echo ttdbf_clock_gate.sv ;;
  esac
}

unit_harness() {
  case $1 in
    clock_gate) echo "$PROOFS/cells.sv $PROOFS/clock_gate_unit.sv" ;;
    *) echo "$PROOFS/rules.sv $PROOFS/$(unit_top "$1").sv" ;;
  esac
}

unit_multiclock() {
  case $1 in
    reg_port|clock_gate) echo on ;;
    *) echo off ;;
  esac
}

unit_flops() {
  case $1 in
    lane|lane_table|fft|reg_port|synthesis) echo --enable-flops ;;
  esac
}

# STEPS
# copy_rtl DIR LEVEL [MUTANT]: patched copy of the level's RTL in DIR/rtl
copy_rtl() {
  local dir=$1 level=$2 mutant=${3:-} unit=$4
  local args=(--source "$ROOT" --out "$dir/rtl" --level "$level")
  [ -n "$mutant" ] && args+=(--mutant "$mutant")
  [ -n "$(unit_flops "$unit")" ] && args+=(--enable-flops)
  python3 "$PROOFS/mutate.py" "${args[@]}" > "$dir/mutate.log" 2>&1
}

# read_unit DIR UNIT PARAMETERS NAME KEEP: flattened unit as DIR/NAME.il. KEEP=rules keeps the harness's
# assumptions and assertions and drops only the RTL's own assertions, KEEP=none drops every formal cell.
read_unit() {
  local dir=$1 unit=$2 parameters=$3 name=$4 keep=$5
  local top files="" file remove
  top=$(unit_top "$unit")
  for file in $(unit_rtl "$unit"); do
    files="$files rtl/$file"
  done
  if [ "$keep" = rules ]; then
    remove='chformal -remove t:$check a:src=rtl/* %i; select -assert-none t:$check a:src=rtl/* %i'
  else
    remove='chformal -remove'
  fi
  local library=""
  case $unit in
    lane_table|synthesis) library="read_verilog -lib $PROOFS/macros.v;" ;;
  esac
  (cd "$dir" && yosys -q -l "$name.yosys.log" -p "$library
    read_slang --top $top $parameters $files $(unit_harness "$unit")
    hierarchy -top $top
    proc
    flatten
    $remove
    memory -nomap
    memory_map
    opt_clean
    dffunmap
    opt_clean
    rename $top $name
    write_rtlil $name.il" > /dev/null 2>&1)
}

# solve DIR MODEL TOP ENGINE MULTICLOCK: run sby, leave the verdict in $verdict and the detail in $detail
solve() {
  local dir=$1 model=$2 top=$3 engine=$4 multiclock=$5
  local engines mode=prove depth=$KIND_DEPTH
  case $engine in
    pdr) engines="abc pdr" ;;
    kind) engines="smtbmc yices" ;;
    bmc) engines="abc bmc3"; mode=bmc; depth=$BMC_DEPTH ;;
  esac
  cat > "$dir/proof.sby" <<EOF
[options]
mode $mode
depth $depth
multiclock $multiclock
timeout $TIMEOUT

[engines]
$engines

[script]
read_rtlil $model
prep -top $top

[files]
$model
EOF
  (cd "$dir" && timeout $((TIMEOUT + 60)) sby -f proof.sby > sby.log 2>&1)
  if [ $? -eq 124 ]; then
    verdict=UNDECIDED; detail="sby stopped after $((TIMEOUT + 60)) s"
    return
  fi
  local done_line
  done_line=$(grep -o 'DONE ([A-Z]*' "$dir/sby.log" | tail -1 | cut -d'(' -f2)
  detail=$(grep -o 'failed assertion .*' "$dir/sby.log" | head -1 | sed 's/  */ /g; s/ *$//; s/ at$//; s/ at \.\.\/.*\/\([^/]*\)$/ at \1/')
  case $done_line in
    PASS)
      verdict=PROVEN
      if [ "$mode" = bmc ]; then
        verdict=UNDECIDED; detail="no difference within $depth cycles"
      fi ;;
    FAIL) verdict=FAILED ;;
    TIMEOUT) verdict=UNDECIDED; detail="no verdict within ${TIMEOUT} s" ;;
    UNKNOWN) verdict=UNDECIDED; detail="k-induction to depth $KIND_DEPTH did not close" ;;
    *) verdict=FAILED; detail="sby gave no verdict, see $dir/sby.log" ;;
  esac
}

seconds_since() {
  echo $(( $(date +%s) - $1 ))
}

# LEMMAS
# lemma LEVEL NAME UNIT PARAMETERS ENGINE: the original unit alone, with the harness's assertions
lemma() {
  local level=$1 name=$2 unit=$3 parameters=$4 engine=$5
  local dir=$BUILD/$level/lemma_$name start
  start=$(date +%s)
  rm -rf "$dir" && mkdir -p "$dir"
  if ! copy_rtl "$dir" "$level" "" "$unit"; then
    verdict=FAILED; detail="RTL copy failed, see $dir/mutate.log"
  elif ! read_unit "$dir" "$unit" "$parameters" product rules; then
    verdict=FAILED; detail="Yosys could not read the unit, see $dir/product.yosys.log"
  elif ! yosys -q -p 'read_rtlil '"$dir"'/product.il; select -assert-min 1 t:$check r:FLAVOR=assert %i' > /dev/null 2>&1; then
    verdict=FAILED; detail="the harness checks nothing"
  else
    solve "$dir" product.il product "$engine" "$(unit_multiclock "$unit")"
  fi
  echo "MUTANT_LEMMA $level $name $verdict ${detail:+$detail, }$(seconds_since "$start") s"
  eval "lemma_$name=$verdict"
}

# PROOFS
# proof LEVEL LABEL UNIT MUTANT PARAMETERS ENGINE SEPARATE GUARDED NEEDS REASON
proof() {
  local level=$1 label=$2 unit=$3 mutant=$4 parameters=$5 engine=$6 separate=$7 guarded=$8 needs=$9
  local reason=${10}
  local dir=$BUILD/$level/$label start need
  start=$(date +%s)
  rm -rf "$dir" && mkdir -p "$dir/gold" "$dir/gate"
  verdict=""
  for need in $needs; do
    if [ "$(eval echo "\${lemma_$need:-missing}")" != PROVEN ]; then
      verdict=UNDECIDED; detail="rests on the $need lemma, which is not proven"
    fi
  done
  if [ -n "$verdict" ]; then
    :
  elif ! copy_rtl "$dir/gold" "$level" "" "$unit" || ! copy_rtl "$dir/gate" "$level" "$mutant" "$unit"; then
    verdict=FAILED; detail="RTL copy or mutation failed, see $dir/gate/mutate.log"
  elif ! read_unit "$dir/gold" "$unit" "$parameters" gold rules || ! read_unit "$dir/gate" "$unit" "$parameters" gate none; then
    verdict=FAILED; detail="Yosys could not read the unit, see $dir/gold or $dir/gate"
  elif ! (cd "$dir" && PRODUCT_GOLD=gold/gold.il PRODUCT_GATE=gate/gate.il PRODUCT_OUT=product.il \
            PRODUCT_SEPARATE="$separate" PRODUCT_GUARDED="$guarded" \
            yosys -q -y "$PROOFS/product.py" > product.log 2>&1); then
    verdict=FAILED; detail="product not built, see $dir/product.log"
  else
    solve "$dir" product.il product "$engine" "$(unit_multiclock "$unit")"
  fi
  local text=$detail
  [ "$verdict" = PROVEN ] && text=$reason
  [ "$MODE" = fault ] && text="$reason: ${detail:-proven}"
  echo "MUTANT_PROOF $level $label $verdict ${text:+$text, }$(seconds_since "$start") s"
  results+=("$verdict")
  labels+=("$level $label")
}

# WITNESS
# witness LEVEL LABEL MUTANT BENCH FILES: the original and the mutant each simulated with the same stimulus, first
# trace line in which they differ
witness() {
  local level=$1 label=$2 mutant=$3 bench=$4 files=$5
  local dir=$BUILD/$level/$label-witness copy file sources start
  start=$(date +%s)
  rm -rf "$dir" && mkdir -p "$dir"
  detail=""
  for copy in gold gate; do
    mkdir -p "$dir/$copy"
    sources=""
    for file in $files; do
      sources="$sources rtl/$file"
    done
    if ! python3 "$PROOFS/mutate.py" --source "$ROOT" --out "$dir/$copy/rtl" --level "$level" --enable-flops \
           $([ "$copy" = gate ] && echo --mutant "$mutant") > "$dir/$copy/mutate.log" 2>&1 \
       || ! (cd "$dir/$copy" && iverilog -g2012 -o simulation -s "$bench" $sources "$PROOFS/$bench.sv" \
               > compile.log 2>&1 && timeout "$TIMEOUT" vvp -n simulation > run.log 2>&1) \
       || ! grep -q '^WITNESS' "$dir/$copy/run.log"; then
      detail="simulation failed, see $dir/$copy"
    fi
  done
  if [ -z "$detail" ]; then
    local gold_line gate_line
    gold_line=$(diff <(grep '^WITNESS' "$dir/gold/run.log") <(grep '^WITNESS' "$dir/gate/run.log") | grep '^<' | head -1)
    gate_line=$(diff <(grep '^WITNESS' "$dir/gold/run.log") <(grep '^WITNESS' "$dir/gate/run.log") | grep '^>' | head -1)
    if [ -z "$gold_line$gate_line" ]; then
      detail="no difference in $(grep -c '^WITNESS' "$dir/gold/run.log") trace lines"
    else
      detail="original: ${gold_line#< WITNESS }, mutant: ${gate_line#> WITNESS } (cycle, port, edge)"
    fi
  fi
  echo "MUTANT_WITNESS $level $label $detail, $(seconds_since "$start") s"
}

results=()
labels=()
controls=()
SPLIT_ENTRY='$driver$u_lane.g_half[1].g_entry[2].value'
TABLE_ADDRESS='$driver$u_lane.table_address'
HEAD='$driver$u_synthesis.g_entry[0]'
SECOND='$driver$u_synthesis.g_entry[1]'
BEAM_DATA='$driver$u_beam_out.m_beam_tdata'
QUEUE="$HEAD.data,$HEAD.beam,$SECOND.data,$SECOND.beam,$BEAM_DATA"
QUEUE_GUARDS="$HEAD.data=head_held,$HEAD.beam=head_held,$SECOND.data=second_held,$SECOND.beam=second_held"
QUEUE_GUARDS="$QUEUE_GUARDS,$BEAM_DATA=beat_offered"

lemma ttdbf_lanes2 clock_gate clock_gate "" pdr
lemma ttdbf_lanes2 job_grant dispatch "" pdr
lemma ttdbf_lanes2 fft_ready fft "-G CHECK_READY=1" pdr

# SURVIVORS
# The lockstep product shares every register that the mutant leaves alone, so the two copies start from one
# power-up state. A register that the mutant changes is kept apart, and the guard names the original's signal
# under which it must equal the original's register.
if [ "$MODE" = survivors ]; then
  proof ttdbf 25 fft fft_pending_reset "" pdr "" "" "" \
    "equal at the FFT's ports from reset when every reset lasts at least 13 cycles (abc pdr)"
  proof ttdbf 90 reg_port bridge_guard "" pdr "" "" "" \
    "equal at the register port's ports from reset under the host handshake (abc pdr)"
  proof ttdbf 91 synthesis synthesis_take "" pdr "$QUEUE" "$QUEUE_GUARDS" "" \
    "equal at the beam stream from reset, data compared in every cycle with m_beam_tvalid at 1 (abc pdr)"
  # 109 is looked at with every register kept apart, so that only a difference at the ports fails. The original
  # against itself under the same rules is the control, and a simulation shows the difference at the element port.
  proof ttdbf 109 dispatch dispatch_oldest_parity "-G DONE_RULE=1" bmc "*" "" "" \
    "no difference at the dispatcher's ports"
  proof ttdbf 109-original dispatch "" "-G DONE_RULE=1" pdr "*" "" "" \
    "the original against itself under the same rules, every register apart (abc pdr)"
  controls+=("${results[-1]}")
  unset 'results[-1]' 'labels[-1]'
  witness ttdbf 109 dispatch_oldest_parity intake_witness \
    "ttdbf_pkg.sv ttdbf_reset_sync.sv ttdbf_elem_in.sv ttdbf_dispatch.sv"
  # 16 reports a status event that arrives during a clk_reg reset one cycle earlier, which the interface
  # specification allows, so only a simulation at the real clock rates is run, and the survivor stays listed.
  for level in ttdbf ttdbf_lanes2; do
    witness $level 16 event_sync_unreset status_witness \
      "ttdbf_pkg.sv ttdbf_sync.sv ttdbf_reset_sync.sv ttdbf_reg_port.sv"
    case $detail in
      original:*) results+=(DIFFERS) ;;
      *) results+=(UNDECIDED) ;;
    esac
    labels+=("$level 16")
  done
  proof ttdbf_lanes2 5 lane lane_last_tag "-G LAST_TAG=1" pdr "" "" "job_grant fft_ready clock_gate" \
    "equal at lane 1's ports from reset, half 0 never holds the last tag when read (abc pdr)"
  proof ttdbf_lanes2 28 fft fft_pending_reset "" pdr "" "" "" \
    "equal at the FFT's ports from reset when every reset lasts at least 13 cycles (abc pdr)"
  proof ttdbf_lanes2 90 reg_port bridge_guard "" pdr "" "" "" \
    "equal at the register port's ports from reset under the host handshake (abc pdr)"
  proof ttdbf_lanes2 91 synthesis synthesis_take "" pdr "$QUEUE" "$QUEUE_GUARDS" "" \
    "equal at the beam stream from reset, data compared in every cycle with m_beam_tvalid at 1 (abc pdr)"
  proof ttdbf_lanes2 92 lane_table lane_table_address "" pdr "$TABLE_ADDRESS" "$TABLE_ADDRESS=address_used" \
    "job_grant fft_ready clock_gate" \
    "equal at the ports of lane 1 with the steering table from reset, the table reads the address only once loaded (abc pdr)"
  proof ttdbf_lanes2 102 lane lane_sum_write "-G SUM_WRITE=1" kind "$SPLIT_ENTRY" "$SPLIT_ENTRY=g_sum_write.unread" \
    "job_grant fft_ready clock_gate" \
    "equal at lane 1's ports from reset, the extra writes never hit an unread sum (k-induction, depth $KIND_DEPTH)"
else
  # Mutants that the held testbench catches, one for each unit, and the survivors with a rule or a split taken
  # away. Every one must come out not proven.
  proof ttdbf fault-0 fft fft_tag_read "" pdr "" "" "" "bench-caught mutant 0"
  proof ttdbf fault-95 reg_port bridge_acknowledge "" pdr "" "" "" "bench-caught mutant 95"
  proof ttdbf_lanes2 fault-27 lane lane_pair_half "" pdr "" "" "" "bench-caught mutant 27"
  proof ttdbf_lanes2 fault-27-table lane_table lane_pair_half "" pdr "" "" "" "bench-caught mutant 27"
  proof ttdbf 25-short-reset fft fft_pending_reset "-G RESET_CYCLES=1" pdr "" "" "" "one-cycle resets"
  proof ttdbf 90-free-host reg_port bridge_guard "-G HOST_RULE=0" pdr "" "" "" "no host handshake"
  proof ttdbf 91-data-always synthesis synthesis_take "-G DATA_ALWAYS=1" pdr "$QUEUE" "" "" "data compared in every cycle"
  proof ttdbf 91-shared synthesis synthesis_take "" bmc "" "" "" "queue entries shared"
  proof ttdbf_lanes2 91-data-always synthesis synthesis_take "-G DATA_ALWAYS=1" pdr "$QUEUE" "" "" \
    "data compared in every cycle"
  proof ttdbf_lanes2 5-no-reset lane lane_last_tag "-G POWER_UP_RESET=0" bmc "" "" "" "no reset at power-up"
  proof ttdbf_lanes2 92-shared lane_table lane_table_address "" pdr "" "" "" "address register shared"
  proof ttdbf_lanes2 92-lane-alone lane lane_table_address "" pdr "$TABLE_ADDRESS" "" "" "lane without the steering table"
  proof ttdbf_lanes2 102-shared lane lane_sum_write "-G SUM_WRITE=1" bmc "" "" "" "entry register shared"
fi

# SUMMARY
bad=0
for verdict in "${results[@]}"; do
  case $verdict in
    PROVEN|KILLED) ;;
    *) bad=$((bad + 1)) ;;
  esac
done

failed_controls=0
for verdict in "${controls[@]}"; do
  [ "$verdict" = PROVEN ] || failed_controls=$((failed_controls + 1))
done

if [ "$MODE" = survivors ]; then
  if [ "$failed_controls" -ne 0 ]; then
    echo "MUTANT_PROOFS FAIL $failed_controls controls not proven, so the harness is broken"
    exit 1
  fi
  if [ "$bad" -eq 0 ]; then
    echo "MUTANT_PROOFS PASS ${#results[@]} survivors proven or killed"
    exit 0
  fi

  # A survivor that differs at the ports stays a listed miss: the row mutant_proofs of the pending list names it as
  # "(LEVEL NUMBER)", and the run is then open, not passed.
  pending=${MUTANT_PROOFS_PENDING:-$ROOT/signoff/pending}
  listed=$(grep -s '^mutant_proofs ' "$pending")
  unlisted=0
  for index in "${!results[@]}"; do
    case ${results[$index]} in
      PROVEN|KILLED) continue ;;
    esac
    if [[ "$listed" == *"(${labels[$index]})"* ]]; then
      echo "MUTANT_PROOFS listed ${labels[$index]} in $pending"
    else
      unlisted=$((unlisted + 1))
    fi
  done
  if [ "$unlisted" -eq 0 ]; then
    echo "MUTANT_PROOFS OPEN $bad of ${#results[@]} survivors not proven, each listed as pending"
    exit 0
  fi
  echo "MUTANT_PROOFS FAIL $bad of ${#results[@]} survivors not proven or killed, $unlisted of them not listed"
  exit 1
fi

if [ "$bad" -eq "${#results[@]}" ]; then
  echo "MUTANT_PROOFS FAIL fault run: all ${#results[@]} bad inputs came out not proven, as they must"
  exit 1
fi
echo "MUTANT_PROOFS FAIL fault run: $(( ${#results[@]} - bad )) bad inputs came out proven, so the check is broken"
exit 3
