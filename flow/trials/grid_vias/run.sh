#!/bin/bash
# ----------------------------------------------------------------------------
# run.sh : stream each grid variant and run the deck's V2 to M9 rules
# ----------------------------------------------------------------------------
set -euo pipefail

out=${1:-build/trials/grid_vias}
mkdir -p "$out"
deck=$FLOW_HOME/platforms/asap7/drc/asap7.lydrc

# The deck's front-end, M1, M2, V0 and V1 rules take most of its time and see
# nothing of the grid above M2, so a run-time copy leaves them out.
start=$(grep -n '^# DRC section' "$deck" | head -1 | cut -d: -f1)
first=$(grep -n '^###   V2' "$deck" | head -1 | cut -d: -f1)
sed "${start},$((first - 1))d" "$deck" > "$out/upper.lydrc"

$PYTHON_EXE -c "
import klayout.db as db
layout = db.Layout(); layout.dbu = 0.00025; layout.create_cell('fakeblk'); layout.write('$out/block.gds')"

for variant in ${VARIANTS:-direct mesh pairs}; do
  VARIANT=$variant OUT_DIR=$out KIT_ROOT=build/kit openroad -no_init -exit flow/trials/grid_vias/grid.tcl \
    > "$out/$variant.log" 2>&1
  $PYTHON_EXE flow/stages/gds.py --kit build/kit/kit.tcl --def "$out/$variant.def" \
    --block flow/trials/grid_vias/block.lef "$out/block.gds" --top grid_trial --out "$out/$variant.gds" \
    > "$out/${variant}_gds.log"
  klayout -b -r "$out/upper.lydrc" -rd in_gds="$out/$variant.gds" -rd report_file="$out/$variant.lyrdb" \
    > "$out/${variant}_drc.log" 2>&1
  echo "== $variant: markers by rule (counted once per via cell)"
  grep -o "<category>[^<]*</category>" "$out/$variant.lyrdb" | sed "s/<[^>]*>//g; s/'//g" | sort | uniq -c
done
