# Sign-off of the routed design: the flow from a clean checkout, the sign-off
# command in full, and our own checks of what it does not measure

.PHONY: signoff signoff-only own-checks

# The base and then its kit-update ECO (mk/eco.mk). A failure of the base's
# sign-off does not stop the ECO's; make still fails.
signoff: final
	@status=0; \
	$(MAKE) signoff-only || status=1; \
	$(MAKE) eco-signoff || status=1; \
	exit $$status

# A failing check of our own does not stop the others; make still fails.
signoff-only:
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

own-checks: gate-scan gate-reset gate-r6 gate-tests vt-share banned-count report-tests kit-update-tests \
  formal formal-tests via-corner-tests
	$(MAKE) check-flow CHECK_STAGE_DIR=$(FINAL_DIR)

# feed points of the supply nets for the drop check, written from the
# floorplan into the committed signoff/power_sources.toml
.PHONY: power-sources
power-sources: floorplan
	python3 flow/power_sources.py --def $(FLOORPLAN_DIR)/$(DESIGN_NAME).def --out signoff/power_sources.toml
