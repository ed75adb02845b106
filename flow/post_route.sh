#!/bin/sh
# Walpole-ARQ repair after routing: rounds of extraction, repair and routing
# of the touched nets, until a round finds nothing to repair or the last
# round has routed
set -eu
input=$1
out=$2
openroad_run="openroad -exit -no_init -threads $FLOW_THREADS"

# A round whose input and settings are unchanged since it last finished is
# kept, so that a stopped stage goes on from its first unfinished round.
round_key() {
  echo "${STAGE_DIGEST:-none} $1 $(sha256sum < "$2")" | sha256sum | cut -d' ' -f1
}

round=1
while [ "$round" -le "$POST_ROUTE_ROUNDS" ]; do
  dir=$out/round_$round
  key=$(round_key "$round" "$input")
  if [ -n "${STAGE_DIGEST:-}" ] && [ "$(cat "$dir/round.sha256" 2>/dev/null)" = "$key" ]; then
    if [ -f "$dir/clean.txt" ]; then
      echo "post_route: round $round kept, clean"
      break
    fi
    if [ -f "$dir/route/$DESIGN_NAME.odb" ]; then
      echo "post_route: round $round kept"
      input=$dir/route/$DESIGN_NAME.odb
      round=$((round + 1))
      continue
    fi
  fi
  rm -rf "$dir"
  mkdir -p "$dir/route"

  echo "post_route: round $round on $input"
  EXTRACT_ODB=$input EXTRACT_SPEF=$dir/$DESIGN_NAME.spef $openroad_run flow/extract.tcl \
    > "$dir/extract.log" 2>&1 || { tail -n 20 "$dir/extract.log"; exit 1; }
  ROUND_ODB=$input ROUND_SPEF=$dir/$DESIGN_NAME.spef ROUND_DIR=$dir ROUND_PREFIX=$POST_ROUTE_PREFIX$round \
    $openroad_run flow/post_route.tcl > "$dir/repair.log" 2>&1 || { tail -n 20 "$dir/repair.log"; exit 1; }
  rm -f "$dir"/estimate_*.spef "$dir"/merged_*.spef
  if [ -f "$dir/clean.txt" ]; then
    cat "$dir/clean.txt"
    rm -f "$dir/$DESIGN_NAME.spef"
    echo "$key" > "$dir/round.sha256"
    break
  fi
  cat "$dir/repair.txt"

  ROUTE_ROUND_DIR=$dir ROUTE_DIR=$dir/route sh flow/eco_route.sh > "$dir/route.log" 2>&1 \
    || { tail -n 20 "$dir/route.log"; exit 1; }
  rm -f "$dir/$DESIGN_NAME.spef"
  echo "$key" > "$dir/round.sha256"
  input=$dir/route/$DESIGN_NAME.odb
  round=$((round + 1))
done

cp "$input" "$out/$DESIGN_NAME.odb"
cp "${input%.odb}.def" "$out/$DESIGN_NAME.def"
echo "post_route: $input is the final routed database"
