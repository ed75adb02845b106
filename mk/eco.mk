# Kit-update ECO on the base's final database
#
# The ECO runs the post-route stages of the flow again (the rounds, the last
# round and the final stage's passes) on the base's final database, with the update's layer RC and extraction rules and its banned
# cells on the don't-use list, then writes its own GDS. Its build folder is
# build/eco, and it takes the base's netlist, floorplan and scan chains as
# they are, since the logic, the outline and the chains are frozen.

ECO_START_VARIANT ?= base
ECO_START_BUILD = build/$(ECO_START_VARIANT)
ECO_START_ODB = $(ECO_START_BUILD)/final/$(DESIGN_NAME).odb
ECO_BUILD = build/eco
ECO_BANNED = $(KIT_UPDATE_DIR)/banned_cells.txt

eco_settings = FLOW_VARIANT=eco FLOW_BUILD=$(ECO_BUILD) FLOW_UPSTREAM= POST_ROUTE_INPUT=$(ECO_START_ODB) \
  SET_RC_TCL=$(KIT_UPDATE_DIR)/setRC.tcl RCX_RULES=$(KIT_UPDATE_DIR)/rcx_patterns.rules \
  POST_BANNED_CELLS=$(ECO_BANNED) POST_ROUTE_PREFIX=kit DONT_USE_CELLS="$(DONT_USE_CELLS) $$(tr '\n' ' ' < $(ECO_BANNED))"

.PHONY: eco eco-start views eco-views eco-signoff eco-own-checks

# The base is built first unless FLOW_UPSTREAM is empty.
eco-start:
	@$(MAKE) --no-print-directory $(ECO_BANNED)
	@if [ -n "$(FLOW_UPSTREAM)" ]; then $(MAKE) final FLOW_VARIANT=$(ECO_START_VARIANT); fi
	@test -f $(ECO_START_ODB) || { echo "no base database $(ECO_START_ODB)"; exit 1; }
	@mkdir -p $(ECO_BUILD)/synth $(ECO_BUILD)/floorplan $(ECO_BUILD)/cts_repair
	cp $(ECO_START_BUILD)/synth/$(DESIGN_NAME).v $(ECO_BUILD)/synth/
	cp $(ECO_START_BUILD)/floorplan/$(DESIGN_NAME).def $(ECO_START_BUILD)/floorplan/$(DESIGN_NAME).odb \
	  $(ECO_BUILD)/floorplan/
	cp $(ECO_START_BUILD)/cts_repair/scan_chains.txt $(ECO_BUILD)/cts_repair/

eco: eco-start
	$(MAKE) post_route route_clean final $(eco_settings)

# hand-off views of the base and of the ECO
views: variant-views eco-views

eco-views: eco
	$(MAKE) variant-views $(eco_settings)

# sign-off of the ECO, and our own checks of what the command does not measure
eco-signoff: eco
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -D variant=eco -D eco_start=$(ECO_START_VARIANT) || status=1; \
	$(MAKE) -k eco-own-checks || status=1; \
	exit $$status

eco-own-checks:
	$(MAKE) -k own-checks eco-frozen eco-frozen-tests FLOW_VARIANT=eco FLOW_BUILD=$(ECO_BUILD) BANNED_COUNT_FLAGS=--none-allowed \
	  ECO_START_VARIANT=$(ECO_START_VARIANT)
