# Patched RTL and its layout

PATCHED_DIR := $(BUILD)/patched
PATCHED_SRC := $(PATCHED_DIR)/src
PATCHED_SYNTH := $(PATCHED_DIR)/synth
PATCHED_PNR := $(PATCHED_DIR)/pnr
PATCHED_DB := $(PATCHED_PNR)/6_final.odb
PATCHES := eco/eco1_ack_write.patch eco/eco2_probe_wait_cfg_reset.patch
EXTRA_PATCH ?=
PATCHED_SOURCES := $(shell find rtl tb tests model -type f | LC_ALL=C sort)
# The run of record of the patched layout, named in the head of its views
PATCHED_HANDOFF_RUN ?= 20

.PHONY: patched_src patched_synth patched patched_gds patched_handoff patched_check_views patched_update_views \
	patched_checks patched_added_cells patched_regs_bridge patched_rule patched_integration_figures patched_picture

# Record the extra patch, rewritten only when it changes
$(BUILD)/stamps/patched_src_parameters.txt: FORCE
	@mkdir -p $(@D)
	@echo "EXTRA_PATCH=$(EXTRA_PATCH)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(eval $(call content_stamp,patched_src,$(PATCHED_SOURCES) $(PATCHES) $(EXTRA_PATCH) $(BUILD)/stamps/patched_src_parameters.txt))
$(BUILD)/stamps/patched_src.sha256: $(BUILD)/stamps/patched_src_parameters.txt

# Copy the frozen sources and patch the copy
# The old copy is removed first, so a patch that does not apply leaves no
# copy for a later check to read. Fuzz is refused because each patch must fit
# the files exactly. Paths stay relative, because a sign-off fault runs this
# in a copy of the project whose build folder is a copy too.
$(PATCHED_DIR)/src.done: $(BUILD)/stamps/patched_src.sha256
	@rm -rf $(PATCHED_SRC) $(PATCHED_SRC).new $@
	@mkdir -p $(PATCHED_SRC).new
	@echo "patched_src: copying rtl, tb, tests and model into $(PATCHED_SRC)"
	@cp -r rtl tb tests model $(PATCHED_SRC).new/
	@for patch_file in $(PATCHES) $(EXTRA_PATCH); do \
		echo "patched_src: applying $$patch_file"; \
		patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
			-d $(PATCHED_SRC).new < $$patch_file || { \
			rm -rf $(PATCHED_SRC).new; echo "patched_src: FAIL $$patch_file does not apply"; exit 1; }; \
	done
	@mv $(PATCHED_SRC).new $(PATCHED_SRC)
	@touch $@

patched_src: $(PATCHED_DIR)/src.done

# Synthesize the patched RTL with the base's script and settings
# The file list is read from the copy when the rule runs, because a patch
# may add a file. MACRO_LIBS is set in synth.mk, which is read after this file.
$(eval $(call content_stamp,patched_synth,$(PATCHED_SRC)/rtl/*.sv $$(MACRO_LIBS) flow/synth.tcl \
	$(BUILD)/stamps/platform.sha256 $(BUILD)/stamps/synth_parameters.txt))
$(BUILD)/stamps/patched_synth.sha256: $(PATCHED_DIR)/src.done $(PLATFORM)/.done $(BUILD)/stamps/synth_parameters.txt

$(PATCHED_SYNTH)/chinle_ptw.v: $(BUILD)/stamps/patched_synth.sha256
	rm -rf $(PATCHED_SYNTH).new
	mkdir -p $(PATCHED_SYNTH).new
	@echo "patched_synth: running Yosys, log in $(PATCHED_SYNTH)/yosys.log"
	@start=$$(date +%s); \
	rtl_files=$$(ls $(PATCHED_SRC)/rtl/*.sv | LC_ALL=C sort | tr '\n' ' '); \
	TMPDIR=/tmp PLATFORM=$(PLATFORM) SYNTH_DIR=$(PATCHED_SYNTH).new RTL_FILES="$$rtl_files" WALK_SLOTS=$(WALK_SLOTS) \
		yosys -q -l $(PATCHED_SYNTH).new/yosys.log -c flow/synth.tcl || { \
		echo "patched_synth: Yosys failed, see $(PATCHED_SYNTH).new/yosys.log"; exit 1; }; \
	echo "patched_synth: finished in $$(( $$(date +%s) - start )) s" | tee -a $(PATCHED_SYNTH).new/yosys.log
	rm -rf $(PATCHED_SYNTH).new/lib
	rm -rf $(PATCHED_SYNTH)
	mv $(PATCHED_SYNTH).new $(PATCHED_SYNTH)

$(PATCHED_SYNTH)/stat.txt $(PATCHED_SYNTH)/area.txt: $(PATCHED_SYNTH)/chinle_ptw.v

patched_synth: $(PATCHED_SYNTH)/chinle_ptw.v

# Lay out the patched netlist with the base flow, in a folder of its own
# The stage stamps carry their own prefix, so this layout and the base's can
# be built side by side. The patched RTL has a sixth synchronizer.
PATCHED_PNR_VARS := PNR_DIR=$(PATCHED_PNR) NETLIST=$(PATCHED_SYNTH)/chinle_ptw.v AREA_FILE=$(PATCHED_SYNTH)/area.txt \
	PNR_TAG=patched_ CHECK_SYNCHRONIZERS=6

patched: $(PATCHED_SYNTH)/chinle_ptw.v
	@$(MAKE) --no-print-directory $(PATCHED_DB) $(PATCHED_PNR_VARS)

patched_gds: $(PATCHED_SYNTH)/chinle_ptw.v
	@$(MAKE) --no-print-directory $(PATCHED_PNR)/6_final.gds $(PATCHED_PNR_VARS)

# Build, check and commit the hand-off views of the patched layout
# handoff.mk is run again with this layout's folders. Its script stamps are
# shared with the base, and its database and run stamps follow whichever
# layout was built last, so switching between the two rebuilds the views.
PATCHED_HANDOFF := HANDOFF_DB=$(PATCHED_DB) HANDOFF_DIR=$(PATCHED_DIR)/handoff HANDOFF_WORK=$(PATCHED_DIR)/handoff_work \
	HANDOFF_RUN=$(PATCHED_HANDOFF_RUN)

patched_handoff:
	@$(MAKE) --no-print-directory handoff $(PATCHED_HANDOFF)

patched_check_views:
	@$(MAKE) --no-print-directory check_views $(PATCHED_HANDOFF) VIEWS_DIR=$(PATCHED_DIR)/handoff

patched_update_views:
	@$(MAKE) --no-print-directory update_views $(PATCHED_HANDOFF)

# Run the project's own checks on the patched layout, keeping every verdict
# The four-state reset check simulates the patched netlist, as the base's
# simulates its own.
patched_checks: $(PATCHED_DB) $(PATCHED_PNR)/6_final.gds $(PATCHED_SYNTH)/chinle_ptw.v
	@status=0; \
	echo "patched_checks: memory release"; \
	scripts/check_memory_release.sh $(PLATFORM) $(PATCHED_SYNTH)/chinle_ptw.v $(PATCHED_PNR)/6_final.v || status=1; \
	echo "patched_checks: floorplan and scan targets"; \
	$(MAKE) --no-print-directory check_floorplan CHECK_DB=$(PATCHED_DB) $(PATCHED_PNR_VARS) || status=1; \
	echo "patched_checks: scan flush, reset check, Vt mix, clock tree"; \
	$(MAKE) -k --no-print-directory checks CHECKS_DIR=$(PATCHED_DIR)/checks SCAN_DB=$(PATCHED_DB) VT_MIX_DB=$(PATCHED_DB) \
		CLOCK_DB=$(PATCHED_DB) CLOCK_SPEF=$(PATCHED_PNR)/6_final.spef RESET_X_NETLIST=$(PATCHED_SYNTH)/chinle_ptw.v || status=1; \
	echo "patched_checks: hand-off views"; \
	$(MAKE) --no-print-directory patched_handoff patched_check_views || status=1; \
	if [ $$status -ne 0 ]; then echo "patched_checks: an own check failed"; fi; \
	exit $$status

# Count the cells added after placement in the patched layout
patched_added_cells:
	@$(MAKE) --no-print-directory added_cells CHECKS_DIR=$(PATCHED_DIR)/checks ADDED_BEFORE_DB=$(PATCHED_PNR)/3_place.odb \
		ADDED_AFTER_DB=$(PATCHED_DB)

# Run the patched register and bridge unit bench
patched_regs_bridge: $(PATCHED_DIR)/src.done
	OUT_DIR=$(abspath $(PATCHED_DIR))/regs_bridge $(PATCHED_SRC)/tests/run_regs_bridge.sh

# Write the integration figures of the patched layout
patched_integration_figures:
	@$(MAKE) --no-print-directory integration_figures FIGURES_RUN=$(PATCHED_HANDOFF_RUN) FIGURES_LAYOUT=$(PATCHED_PNR) \
		FIGURES_HANDOFF=$(PATCHED_DIR)/handoff FIGURES_CHECKS=$(PATCHED_DIR)/checks \
		FIGURES_SIGNOFF=$(BUILD)/signoff/chinle_ptw_patched FIGURES_CHAINS=$(PATCHED_PNR)/reports/scan_restitch.txt

# Prove the walk reset rule on the patched bridge
# bmc runs 64 clk_walk edges at the 8:1 clock ratio, cover reaches both
# outcomes in the window and a replay after a long reset, and stale, which
# replays an access whose cfg_ack was seen, must fail.
patched_rule: $(PATCHED_DIR)/src.done
	@rm -rf $(PATCHED_DIR)/ack_write_rule && mkdir -p $(PATCHED_DIR)/ack_write_rule
	cd $(PATCHED_SRC)/tests/cases && for task in bmc cover stale; do \
		sby -f ack_write_rule.sby -d $(abspath $(PATCHED_DIR))/ack_write_rule/$$task $$task > /dev/null || exit 1; \
		tail -1 $(abspath $(PATCHED_DIR))/ack_write_rule/$$task/status; \
	done

# Draw the patched layout by unit, with the spare groups in red
PATCHED_PICTURE ?= runs/images/final_run$(PATCHED_HANDOFF_RUN).png
patched_picture: $(PATCHED_DB)
	echo "read_db $<; write_def $(PATCHED_PNR)/6_final_picture.def" | $(OPENROAD) > /dev/null
	$${PYTHON_EXE:-python3} scripts/layout_picture.py $(PLATFORM) $(PATCHED_PNR)/6_final_picture.def $(PATCHED_PICTURE) '^spare_'
