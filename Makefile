# Walpole-ARQ build
#
# The physical flow runs these stages in order, each saving its database in
# build/base/STAGE and rerunning only when the content of its inputs changes
# (mk/flow.mk):
#
#   synth  floorplan  global_place  place  cts  cts_repair  grt  drt
#   post_route  route_clean  final  views
#
# make test      the CI test command (mk/ci.mk)
# make signoff   every stage from a clean checkout, then the sign-off command
#                and our own checks (mk/signoff.mk)
SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: all
all: test

# The installed OpenROAD-flow-scripts unless the environment names another.
# Set before the includes, since mk/bench.mk's pattern rule reads it.
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include $(sort $(wildcard mk/*.mk))
