# Sign-off

SIGNOFF_DIR := $(BUILD)/signoff/chinle_ptw
FINAL_DB := $(BUILD)/pnr/6_final.odb

.PHONY: signoff signoff-own power_sources

# Write the bump feed points for IR analysis
# The table is committed, so this runs only after a change to the grid.
power_sources: $(PNR_DIR)/2_pdn.odb
	SOURCES_DB=$< SOURCES_FILE=signoff/chinle_ptw.sources.toml \
		openroad -no_init -no_splash -exit -threads 1 scripts/power_sources.tcl

# Run the project's own checks on the final layout, keeping every verdict
signoff-own: $(FINAL_DB) $(BUILD)/pnr/6_final.gds
	@status=0; \
	echo "signoff: memory release"; \
	scripts/check_memory_release.sh $(PLATFORM) $(BUILD)/synth/chinle_ptw.v $(BUILD)/pnr/6_final.v || status=1; \
	echo "signoff: floorplan and scan targets"; \
	$(MAKE) --no-print-directory check_floorplan CHECK_DB=$(FINAL_DB) || status=1; \
	echo "signoff: scan flush, reset check, Vt mix, clock tree"; \
	$(MAKE) -k --no-print-directory checks SCAN_DB=$(FINAL_DB) VT_MIX_DB=$(FINAL_DB) \
		CLOCK_DB=$(FINAL_DB) CLOCK_SPEF=$(BUILD)/pnr/6_final.spef || status=1; \
	echo "signoff: hand-off views"; \
	$(MAKE) --no-print-directory handoff check_views HANDOFF_DB=$(FINAL_DB) VIEWS_DIR=$(HANDOFF_DIR) || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: an own check failed"; fi; \
	exit $$status

# Rebuild every stage and the hand-off views, then run the sign-off command
# and the own checks
# The views come first because signoff holds the committed ones to them.
# SIGNOFF_FLAGS passes options such as --record to the command.
signoff: $(FINAL_DB) $(BUILD)/pnr/6_final.gds handoff
	@status=0; \
	signoff run signoff/chinle_ptw.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory signoff-own || status=1; \
	exit $$status
