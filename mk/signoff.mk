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

# Rebuild both layouts and the hand-off views, then run the sign-off
# command and the own checks on each
# The two layouts are built side by side, each with THREADS threads, and
# each is then made again alone, so that one that failed is tried once
# more and a layout that could not be built is not judged, so that no stale
# database is signed off. The patched layout's views come before its run,
# because signoff holds the committed ones to them. A failed step is counted
# and the rest still run. SIGNOFF_FLAGS passes options such as --record to
# the command.
signoff:
	@status=0; \
	echo "signoff: base and patched layouts, side by side"; \
	$(MAKE) --no-print-directory -k -j 2 $(FINAL_DB) $(BUILD)/pnr/6_final.gds patched_gds || \
		echo "signoff: a layout failed, trying each again alone"; \
	echo "signoff: base layout"; \
	if $(MAKE) --no-print-directory $(FINAL_DB) $(BUILD)/pnr/6_final.gds; then \
		signoff run signoff/chinle_ptw.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
		$(MAKE) --no-print-directory signoff-own || status=1; \
	else \
		status=1; echo "signoff: FAIL the base layout was not built, so it is not judged"; \
	fi; \
	echo "signoff: patched layout"; \
	if [ -f $(FINAL_DB) ] && $(MAKE) --no-print-directory patched_gds patched_synth patched_handoff; then \
		signoff run signoff/chinle_ptw_patched.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
		$(MAKE) --no-print-directory patched_checks || status=1; \
	else \
		status=1; echo "signoff: FAIL the patched layout or the base it is held to was not built, so it is not judged"; \
	fi; \
	if [ $$status -ne 0 ]; then echo "signoff: a step failed"; fi; \
	exit $$status
