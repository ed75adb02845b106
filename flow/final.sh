#!/bin/sh
# Final database and GDS from the routed stage
set -eu
routed=$1
final=$2
gds_files=$3

# Cleanup route
# Each post-route round's route stops after DRT_END_ITERATION iterations,
# which in rebuild-04 left a few hundred violations in one crowded spot of
# the window tracker. The routed database is routed once more with no net
# unrouted, and the router then works only on the violations.
cleanup=$final/cleanup
rm -rf "$cleanup"
mkdir -p "$cleanup/route"
cp "$routed/$DESIGN_NAME.odb" "$cleanup/${DESIGN_NAME}_repaired.odb"
: > "$cleanup/touched_nets.txt"
ROUTE_ROUND_DIR=$cleanup ROUTE_DIR=$cleanup/route DRT_END_ITERATION=$FINAL_DRT_END_ITERATION \
  sh flow/eco_route.sh > "$cleanup/route.log" 2>&1 || { tail -n 20 "$cleanup/route.log"; exit 1; }
rm -f "$cleanup/${DESIGN_NAME}_repaired.odb" "$cleanup/route/${DESIGN_NAME}_routed.odb"
routed=$cleanup/route

cp "$routed/$DESIGN_NAME.odb" "$final/$DESIGN_NAME.odb"
cp "$routed/$DESIGN_NAME.def" "$final/$DESIGN_NAME.def"
cp "$TECH_LEF" "$final/klayout_tech.lef"
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$PLATFORM_DIR/KLayout/asap7.lyt" --output "$final/klayout.lyt" \
  --lef-files "$final/klayout_tech.lef" $SC_LEFS $ADDITIONAL_LEFS --reference-dir "$final"

# KLayout finds the LEFs relative to the DEF's folder, so the DEF is read from
# beside the technology file.
klayout -zz -rd design_name="$DESIGN_NAME" -rd in_def="$final/$DESIGN_NAME.def" \
  -rd in_files="$gds_files" -rd seal_file="" -rd out_file="$final/$DESIGN_NAME.gds" \
  -rd tech_file="$final/klayout.lyt" -rd layer_map="" -r "$FLOW_HOME/util/def2stream.py"
