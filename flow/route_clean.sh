#!/bin/sh
# Walpole-ARQ last repair round after routing: the post-route stage's
# database extracted and repaired once more, this time with
# FINAL_SETUP_MARGIN_PS of setup margin, and the touched nets routed with up
# to FINAL_DRT_END_ITERATION iterations, so that the router also clears what
# the rounds' shorter routes left.
#
# Rebuild-04's rounds stopped their routes at DRT_END_ITERATION and left 110
# to 292 violations, nearly all in one crowded spot of the window tracker; a
# route of 40 iterations cleared all but one. Round 4's worst path read
# +10.2 ps on its merged parasitics and -6.0 ps at sign-off after that route,
# so the last round repairs setup to a margin of FINAL_SETUP_MARGIN_PS.
set -eu
input=$1/$DESIGN_NAME.odb
out=$2
openroad_run="openroad -exit -no_init -threads $FLOW_THREADS"
round=$out/round
rm -rf "$round"
mkdir -p "$round/route"

EXTRACT_ODB=$input EXTRACT_SPEF=$round/$DESIGN_NAME.spef $openroad_run flow/extract.tcl \
  > "$round/extract.log" 2>&1 || { tail -n 20 "$round/extract.log"; exit 1; }
POST_SETUP_MARGIN_PS=$FINAL_SETUP_MARGIN_PS ROUND_ODB=$input ROUND_SPEF=$round/$DESIGN_NAME.spef \
  ROUND_DIR=$round ROUND_PREFIX=${POST_ROUTE_PREFIX}last \
  $openroad_run flow/post_route.tcl > "$round/repair.log" 2>&1 || { tail -n 20 "$round/repair.log"; exit 1; }
rm -f "$round"/estimate_*.spef "$round"/merged_*.spef "$round/$DESIGN_NAME.spef"
if [ -f "$round/clean.txt" ]; then
  # nothing to repair: the route runs on the database as it is
  cat "$round/clean.txt"
  cp "$input" "$round/${DESIGN_NAME}_repaired.odb"
  : > "$round/touched_nets.txt"
else
  cat "$round/repair.txt"
fi

ROUTE_ROUND_DIR=$round ROUTE_DIR=$round/route DRT_END_ITERATION=$FINAL_DRT_END_ITERATION \
  sh flow/eco_route.sh > "$round/route.log" 2>&1 || { tail -n 20 "$round/route.log"; exit 1; }
grep -h "Number of violations" "$round/route/try_"*.log | tail -n 1
rm -f "$round/${DESIGN_NAME}_repaired.odb" "$round/route/${DESIGN_NAME}_routed.odb"
cp "$round/route/$DESIGN_NAME.odb" "$round/route/$DESIGN_NAME.def" "$round/route/route_drc.rpt" "$out/"
