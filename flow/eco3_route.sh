#!/bin/sh
# Walpole-ARQ routing of the third ECO round: the touched nets alone, with
# the nets that a stopped try names added, and every net after the last try
set -u
run="openroad -exit -no_init -threads $FLOW_THREADS flow/eco3_route.tcl"
rm -f "$ECO3_ROUTE_DIR/access_nets.txt"

try=1
while [ $try -le "$ECO3_ROUTE_TRIES" ]; do
  echo "eco3_route: try $try with the touched nets"
  ECO3_ROUTE_ALL=0 $run
  status=$?
  if [ $status -eq 0 ]; then
    exit 0
  fi
  if [ $status -ne 3 ]; then
    exit $status
  fi
  try=$((try + 1))
done

echo "eco3_route: every signal net"
ECO3_ROUTE_ALL=1 exec $run
