#!/usr/bin/env bash
set -euo pipefail

root=${1:-.}                # source tree with the design description, RTL and tb/
out=${2:-build/fourstate}
design=${DESIGN_JSON:-design.json}   # the level's design description, relative to the tree
mkdir -p "$out"

fail() {
  echo "FOURSTATE FAIL $*" >&2
  exit 1
}

# TOOLS AND FILES
command -v iverilog >/dev/null || fail "iverilog is not on PATH"
command -v vvp >/dev/null || fail "vvp is not on PATH"
command -v jq >/dev/null || fail "jq is not on PATH"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models=(
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
libraries=("$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v")

[ -f "$root/$design" ] || fail "missing $root/$design"
mapfile -t rtl < <(jq -r '.files[]' "$root/$design")
[ "${#rtl[@]}" -gt 0 ] || fail "no RTL files in $root/$design"
sources=()
for file in "${rtl[@]}"; do
  sources+=("$root/$file")
done
for file in "${sources[@]}" "${models[@]}" "${libraries[@]}" "$root/tb/ttdbf_fourstate_tb.sv"; do
  [ -f "$file" ] || fail "missing $file"
done

# COMPILE
# The kit's cell file is read as a library, so only the clock gate is
# elaborated. Icarus cannot model its conditional timing paths and prints a
# note for each, which the log keeps.
iverilog -g2012 -DFUNCTIONAL -s ttdbf_fourstate_tb -o "$out/fourstate.vvp" \
  "$root/tb/ttdbf_fourstate_tb.sv" "${sources[@]}" "${models[@]}" \
  -l "${libraries[0]}" -l "${libraries[1]}" > "$out/compile.log" 2>&1 \
  || { grep -v ifnone "$out/compile.log" | tail -20; fail "compile error, see $out/compile.log"; }

# SIMULATE
status=0
timeout 300 vvp -n "$out/fourstate.vvp" > "$out/simulate.log" 2>&1 || status=$?
grep "^FOURSTATE" "$out/simulate.log" | head -20 || true
[ "$status" -eq 0 ] || fail "vvp ended with status $status, see $out/simulate.log"
grep -q '^FOURSTATE FAIL' "$out/simulate.log" && fail "see $out/simulate.log"
[ "$(tail -n 2 "$out/simulate.log" | grep -c '^FOURSTATE PASS$')" -eq 1 ] \
  || fail "no verdict at the end of $out/simulate.log"
echo "FOURSTATE PASS"
