#!/bin/sh
# Walpole-ARQ routing of an ECO round: the touched nets alone, with the nets
# that a stopped try names added, and every net after the last try
set -u
run="openroad -exit -no_init -threads $FLOW_THREADS flow/eco_route.tcl"
rm -f "$ROUTE_DIR/access_nets.txt"

try=1
while [ $try -le "$ECO_ROUTE_TRIES" ]; do
  echo "eco_route: try $try with the touched nets"
  ROUTE_ALL=0 $run
  status=$?
  if [ $status -eq 0 ]; then
    exit 0
  fi
  if [ $status -ne 3 ]; then
    exit $status
  fi
  try=$((try + 1))
done

echo "eco_route: every signal net"
ROUTE_ALL=1 exec $run
