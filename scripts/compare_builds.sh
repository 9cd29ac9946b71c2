#!/usr/bin/env bash
# Compares the base and I/O revision built in two build folders (each holding ttdbf/ and ttdbf/eco/): final databases,
# netlists, LEF, SDC and Liberty by MD5, SPEF by MD5 without the *DATE line, and GDS by KLayout's layout comparison.
# Prints one line per file and ends on COMPARE EQUAL, or COMPARE DIFFERENT with exit status 1. A missing file fails.
#
#   scripts/compare_builds.sh REFERENCE_BUILD NEW_BUILD
# COMPARE_LEVELS names other level folders (default: ttdbf ttdbf/eco), e.g. COMPARE_LEVELS=ttdbf_lanes2.
set -euo pipefail
reference=${1:?reference build folder}
new=${2:?new build folder}
python=${PYTHON_EXE:-python3}
status=0

md5() {
  md5sum "$1" | cut -c1-32
}

levels=${COMPARE_LEVELS:-ttdbf ttdbf/eco}
for level in $levels; do
  for file in 6_final.odb 6_final.v views/ttdbf.v views/ttdbf.lef views/ttdbf.sdc views/ttdbf_slow.lib \
    views/ttdbf_typ.lib views/ttdbf_fast.lib; do
    for side in "$reference" "$new"; do
      [ -f "$side/$level/$file" ] || { echo "COMPARE missing $side/$level/$file"; exit 1; }
    done
    if [ "$(md5 "$reference/$level/$file")" = "$(md5 "$new/$level/$file")" ]; then
      echo "COMPARE $level/$file $(md5 "$new/$level/$file") same"
    else
      echo "COMPARE $level/$file differs"
      status=1
    fi
  done
  for corner in slow typ fast; do
    file=views/ttdbf_$corner.spef
    for side in "$reference" "$new"; do
      [ -f "$side/$level/$file" ] || { echo "COMPARE missing $side/$level/$file"; exit 1; }
    done
    a=$(grep -v '^\*DATE' "$reference/$level/$file" | md5sum | cut -c1-32)
    b=$(grep -v '^\*DATE' "$new/$level/$file" | md5sum | cut -c1-32)
    if [ "$a" = "$b" ]; then
      echo "COMPARE $level/$file $b same without its date line"
    else
      echo "COMPARE $level/$file differs"
      status=1
    fi
  done
  for side in "$reference" "$new"; do
    [ -f "$side/$level/6_final.gds" ] || { echo "COMPARE missing $side/$level/6_final.gds"; exit 1; }
  done
  if "$python" - "$reference/$level/6_final.gds" "$new/$level/6_final.gds" <<'EOF'
import sys
import klayout.db as db
layouts = []
for path in sys.argv[1:3]:
    layout = db.Layout()
    layout.read(path)
    layouts.append(layout)
sys.exit(0 if db.LayoutDiff().compare(layouts[0], layouts[1], 0) else 1)
EOF
  then
    echo "COMPARE $level/6_final.gds equal layouts (KLayout LayoutDiff)"
  else
    echo "COMPARE $level/6_final.gds differs"
    status=1
  fi
done

if [ "$status" -eq 0 ]; then
  echo "COMPARE EQUAL"
else
  echo "COMPARE DIFFERENT"
fi
exit "$status"
