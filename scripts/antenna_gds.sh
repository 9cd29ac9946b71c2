#!/usr/bin/env bash
# Antenna check on a final GDS, with the metal and gates inside the SRAM macros, which check_antennas does not see.
#
# The kit's antenna deck (libs.tech/klayout/tech/drc/rule_decks/antenna.drc) clears a gate of the cumulative metal
# rule (Ant.b, ratio 200) as soon as any diffusion larger than 0.16 um2 lies on its net, whichever metal layer joins
# it. The copy made here, in the output folder at run time, counts a layer's metal only while no such diffusion is
# joined to the gate through that layer and those below it, so that a driver or a diode protects only from the metal
# that joins it. Every other rule of the deck runs as the kit has it.
#
#   ANTENNA_GDS=<gds> ANTENNA_TOP=ttdbf ANTENNA_DIR=<folder> [ANTENNA_DB=<odb>] scripts/antenna_gds.sh
#
# With ANTENNA_DB, the cells under the flagged gates are named from that database.
#
# The last line is ANTENNA_GDS result PASS or FAIL; the exit status follows it.
set -euo pipefail

gds=${ANTENNA_GDS:-${BUILD_DIR:-build/ttdbf}/6_final.gds}
top=${ANTENNA_TOP:-ttdbf}
out=${ANTENNA_DIR:-${BUILD_DIR:-build/ttdbf}/antenna_gds}
threads=${ANTENNA_THREADS:-4}
time_limit=${ANTENNA_TIME_LIMIT:-5400}

fail() {
  echo "ANTENNA_GDS result FAIL: $*"
  exit 1
}

for tool in klayout python3 timeout sed; do
  command -v "$tool" >/dev/null || fail "$tool is not on PATH"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -r "$decks/antenna.drc" ] || fail "no antenna deck at $decks"
[ -r "$gds" ] || fail "no GDS at $gds"

# An earlier run's outputs are removed, so that none can stand in for this one. The deck takes absolute paths.
mkdir -p "$out"
out=$(cd "$out" && pwd)
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")
rm -f "$out/strict.drc" "$out/antenna.lyrdb" "$out/antenna.log" "$out/antenna_items.txt"

# THE STRICT COPY
# Three edits, each of which must take: the diode flag is always 0, so only the rule without a diode (Ant.b, Ant.d)
# applies; each layer's ratio is counted as 0 where the gate's net, joined up to that layer, holds more than 0.16 um2 of
# diffusion; and the deck finds its rule values beside the kit's copy.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|  script_dir = '$decks'|" \
    "$decks/antenna.drc" > "$out/strict.drc"
grep -q "put('has_diode', 0)" "$out/strict.drc" || fail "the diode flag edit did not take"
grep -q '{ "d" => diode, var =>' "$out/strict.drc" || fail "the diode layer edit did not take"
grep -q 'area(d) > 0.16 ? 0 : area(#{var})' "$out/strict.drc" || fail "the layer ratio edit did not take"
grep -q "script_dir = '$decks'" "$out/strict.drc" || fail "the rule value path edit did not take"

echo "ANTENNA_GDS gds $gds top $top threads $threads, $(klayout -v)"
start=$SECONDS
status=0
timeout "$time_limit" klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" \
  -rd report="$out/antenna.lyrdb" -rd threads="$threads" -rd run_mode=deep > "$out/antenna.log" 2>&1 || status=$?
echo "ANTENNA_GDS seconds $((SECONDS - start))"
[ "$status" -eq 124 ] && fail "the deck ran out of its $time_limit s"
[ "$status" -eq 0 ] || fail "klayout stopped with status $status (see $out/antenna.log)"
[ -r "$out/antenna.lyrdb" ] || fail "klayout wrote no report"

status=0
python3 scripts/antenna_gds.py "$out/antenna.lyrdb" > "$out/antenna_items.txt" || status=$?
# The flagged gates' cells and nets, from the database the GDS came from (ANTENNA_DB), ahead of the verdict.
if [ -n "${ANTENNA_DB:-}" ] && grep -q '^ANTENNA_GDS gate ' "$out/antenna_items.txt"; then
  ANTENNA_ITEMS="$out/antenna_items.txt" openroad -no_init -no_splash -exit -threads 1 \
    -log "$out/antenna_names.log" scripts/antenna_gds_names.tcl > /dev/null || echo "ANTENNA_GDS naming failed"
  grep '^ANTENNA_NAME ' "$out/antenna_names.log" || true
fi
cat "$out/antenna_items.txt"
exit "$status"
