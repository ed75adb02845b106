#!/bin/sh
# Final database and GDS from the last repair round's routed database
set -eu
routed=$1
final=$2
gds_files=$3
openroad_run="openroad -exit -no_init -threads $FLOW_THREADS"

# Violation passes
# What the last round's route leaves is found by query and routed again:
# the signal nets that the router's own report names, and the signal nets
# with a V1 cut within 23 nm, corner to corner, of another V1 cut, a rule of
# the kit's layout rules that the router's technology LEF does not carry
# (flow/via_corners.py; rebuild-04 put one such via on a clock gate copy's
# clock pin, beside the cell's own V1). Those nets lose their wires, each
# such cut gets a V1 blockage, and the nets are routed again; the blockages
# come out after the route. The stage stops after FINAL_FIX_PASSES passes
# and writes what is left to fix.txt, for sign-off to judge.
fix=1
current=$routed
rm -rf "$final"/fix_*
while :; do
  dir=$final/fix_$fix
  mkdir -p "$dir/route"
  python3 flow/via_corners.py --def "$current/$DESIGN_NAME.def" --lef "$TECH_LEF" \
    --cell-lef $SC_LEFS $ADDITIONAL_LEFS --out "$dir/corner_nets.txt" --boxes "$dir/corner_cuts.txt"
  test -f "$current/route_drc.rpt" || { echo "final: no router report in $current"; exit 1; }
  sed -n 's/^[[:space:]]*srcs://p' "$current/route_drc.rpt" | tr ' \t' '\n\n' | sed -n 's/^net://p' \
    | grep -v -x -e VDD -e VSS | sort -u > "$dir/router_nets.txt" || true
  sort -u "$dir/router_nets.txt" "$dir/corner_nets.txt" > "$dir/touched_nets.txt"
  violations=$(grep -c '^violation type' "$current/route_drc.rpt" || true)
  corners=$(grep -c . "$dir/corner_nets.txt" || true)
  echo "final: before pass $fix, $violations router violations, $corners nets with a V1 corner too close"
  if [ "$violations" -eq 0 ] && [ "$corners" -eq 0 ]; then
    rm -rf "$dir"
    break
  fi
  if [ "$fix" -gt "$FINAL_FIX_PASSES" ] || ! grep -q . "$dir/touched_nets.txt"; then
    echo "final: left for sign-off to judge after $((fix - 1)) passes"
    break
  fi
  FIX_MODE=block FIX_ODB=$current/$DESIGN_NAME.odb FIX_CUTS=$dir/corner_cuts.txt FIX_GROW_UM=$FINAL_FIX_GROW_UM \
    FIX_OUT=$dir/${DESIGN_NAME}_repaired $openroad_run flow/route_fix.tcl > "$dir/block.log" 2>&1 \
    || { tail -n 20 "$dir/block.log"; exit 1; }
  ROUTE_ROUND_DIR=$dir ROUTE_DIR=$dir/route DRT_END_ITERATION=$FINAL_DRT_END_ITERATION \
    sh flow/eco_route.sh > "$dir/route.log" 2>&1 || { tail -n 20 "$dir/route.log"; exit 1; }
  FIX_MODE=unblock FIX_ODB=$dir/route/$DESIGN_NAME.odb FIX_CUTS=$dir/corner_cuts.txt FIX_GROW_UM=$FINAL_FIX_GROW_UM \
    FIX_OUT=$dir/route/$DESIGN_NAME $openroad_run flow/route_fix.tcl > "$dir/unblock.log" 2>&1 \
    || { tail -n 20 "$dir/unblock.log"; exit 1; }
  rm -f "$dir/${DESIGN_NAME}_repaired.odb" "$dir/${DESIGN_NAME}_repaired.def" "$dir/route/${DESIGN_NAME}_routed.odb"
  current=$dir/route
  fix=$((fix + 1))
done
printf 'fix_passes %s\nrouter_violations %s\nvia_corner_nets %s\n' "$((fix - 1))" "$violations" "$corners" \
  > "$final/fix.txt"

cp "$current/$DESIGN_NAME.odb" "$final/$DESIGN_NAME.odb"
cp "$current/$DESIGN_NAME.def" "$final/$DESIGN_NAME.def"
cp "$TECH_LEF" "$final/klayout_tech.lef"
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$PLATFORM_DIR/KLayout/asap7.lyt" --output "$final/klayout.lyt" \
  --lef-files "$final/klayout_tech.lef" $SC_LEFS $ADDITIONAL_LEFS --reference-dir "$final"

# KLayout finds the LEFs relative to the DEF's folder, so the DEF is read from
# beside the technology file.
klayout -zz -rd design_name="$DESIGN_NAME" -rd in_def="$final/$DESIGN_NAME.def" \
  -rd in_files="$gds_files" -rd seal_file="" -rd out_file="$final/$DESIGN_NAME.gds" \
  -rd tech_file="$final/klayout.lyt" -rd layer_map="" -r "$FLOW_HOME/util/def2stream.py"
