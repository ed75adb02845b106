#!/bin/sh
# Walpole-ARQ routing of an ECO round: the touched nets alone, with the nets
# around each pin without access point that a stopped try names, and every
# signal net after the last try
set -u
run="openroad -exit -no_init -threads $FLOW_THREADS flow/eco_route.tcl"
mkdir -p "$ROUTE_DIR"
rm -f "$ROUTE_DIR/access_pins.txt" "$ROUTE_DIR"/try_*.log

try=1
while [ $try -le "$ECO_ROUTE_TRIES" ]; do
  echo "eco_route: try $try with the touched nets"
  ROUTE_ALL=0 $run > "$ROUTE_DIR/try_$try.log" 2>&1
  status=$?
  cat "$ROUTE_DIR/try_$try.log"
  if [ $status -eq 0 ]; then
    exit 0
  fi
  if [ $status -ne 3 ]; then
    exit $status
  fi

  # The router's error holds only its code, so the pins come from its log.
  sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$ROUTE_DIR/try_$try.log" \
    >> "$ROUTE_DIR/access_pins.txt"
  if ! grep -q . "$ROUTE_DIR/access_pins.txt"; then
    echo "eco_route: try $try stopped without naming a pin"
    exit 1
  fi
  try=$((try + 1))
done

echo "eco_route: every signal net"
ROUTE_ALL=1 exec $run
