#!/bin/sh
# Final database and GDS from the routed stage
set -eu
routed=$1
final=$2
gds_files=$3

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
