# ECO 1: register accesses across a walk reset

ECO1_DIR := $(BUILD)/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_SYNTH := $(ECO1_DIR)/synth
ECO1_DB := $(ECO1_DIR)/6_final.odb
ECO1_PATCH := eco/eco1_ack_write.patch
ECO1_EXTRA_PATCH ?=
ECO1_SOURCES := $(shell find rtl tb tests model -type f | LC_ALL=C sort)
# The run of record of the ECO layout, named in the head of its views
ECO1_HANDOFF_RUN ?= 17

.PHONY: eco1_src eco1_synth eco1 eco1_gds eco1_handoff eco1_check_views eco1_update_views eco1_checks eco1_regs_bridge \
	eco1_added_cells

# Record the extra patch, rewritten only when it changes
$(BUILD)/stamps/eco1_src_parameters.txt: FORCE
	@mkdir -p $(@D)
	@echo "ECO1_EXTRA_PATCH=$(ECO1_EXTRA_PATCH)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(eval $(call content_stamp,eco1_src,$(ECO1_SOURCES) $(ECO1_PATCH) $(ECO1_EXTRA_PATCH) $(BUILD)/stamps/eco1_src_parameters.txt))
$(BUILD)/stamps/eco1_src.sha256: $(BUILD)/stamps/eco1_src_parameters.txt

# Copy the frozen sources and patch the copy
# The old copy is removed first, so a patch that does not apply leaves no
# copy for a later check to read. Fuzz is refused because the patch must fit
# the frozen files exactly. Paths stay relative, because a sign-off fault runs
# this in a copy of the project whose build folder is a copy too.
$(ECO1_DIR)/src.done: $(BUILD)/stamps/eco1_src.sha256
	@rm -rf $(ECO1_SRC) $(ECO1_SRC).new $@
	@mkdir -p $(ECO1_SRC).new
	@echo "eco1_src: copying rtl, tb, tests and model into $(ECO1_SRC)"
	@cp -r rtl tb tests model $(ECO1_SRC).new/
	@for patch_file in $(ECO1_PATCH) $(ECO1_EXTRA_PATCH); do \
		echo "eco1_src: applying $$patch_file"; \
		patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
			-d $(ECO1_SRC).new < $$patch_file || { \
			rm -rf $(ECO1_SRC).new; echo "eco1_src: FAIL $$patch_file does not apply"; exit 1; }; \
	done
	@mv $(ECO1_SRC).new $(ECO1_SRC)
	@touch $@

eco1_src: $(ECO1_DIR)/src.done

# Synthesize the patched RTL with the base's script and settings
# The file list is read from the copy when the rule runs, because the patch
# may add a file. MACRO_LIBS is set in synth.mk, which is read after this file.
$(eval $(call content_stamp,eco1_synth,$(ECO1_SRC)/rtl/*.sv $$(MACRO_LIBS) flow/synth.tcl \
	$(BUILD)/stamps/platform.sha256 $(BUILD)/stamps/synth_parameters.txt))
$(BUILD)/stamps/eco1_synth.sha256: $(ECO1_DIR)/src.done $(PLATFORM)/.done $(BUILD)/stamps/synth_parameters.txt

$(ECO1_SYNTH)/chinle_ptw.v: $(BUILD)/stamps/eco1_synth.sha256
	rm -rf $(ECO1_SYNTH).new
	mkdir -p $(ECO1_SYNTH).new
	@echo "eco1_synth: running Yosys, log in $(ECO1_SYNTH)/yosys.log"
	@start=$$(date +%s); \
	rtl_files=$$(ls $(ECO1_SRC)/rtl/*.sv | LC_ALL=C sort | tr '\n' ' '); \
	TMPDIR=/tmp PLATFORM=$(PLATFORM) SYNTH_DIR=$(ECO1_SYNTH).new RTL_FILES="$$rtl_files" WALK_SLOTS=$(WALK_SLOTS) \
		yosys -q -l $(ECO1_SYNTH).new/yosys.log -c flow/synth.tcl || { \
		echo "eco1_synth: Yosys failed, see $(ECO1_SYNTH).new/yosys.log"; exit 1; }; \
	echo "eco1_synth: finished in $$(( $$(date +%s) - start )) s" | tee -a $(ECO1_SYNTH).new/yosys.log
	rm -rf $(ECO1_SYNTH).new/lib
	rm -rf $(ECO1_SYNTH)
	mv $(ECO1_SYNTH).new $(ECO1_SYNTH)

$(ECO1_SYNTH)/stat.txt $(ECO1_SYNTH)/area.txt: $(ECO1_SYNTH)/chinle_ptw.v

eco1_synth: $(ECO1_SYNTH)/chinle_ptw.v

# Run the ECO script on the release database
# The script binds spare cells of the base and changes only metal and vias.
# PNR_DIR names the base's folder, which the script reads and never writes.
# The outputs are removed when the script fails, because it writes the
# database before extraction and a later failure would leave it looking done.
# SDC_FILE and OPENROAD are set in pnr.mk, which is read after this file.
$(eval $(call content_stamp,eco1_layout,flow/eco1.tcl flow/load.tcl flow/reports.tcl flow/hold.tcl flow/scan_restitch.tcl flow/guides.tcl \
	flow/scan_order.tcl $$(SDC_FILE)))

ECO1_OUTPUTS := $(addprefix $(ECO1_DIR)/6_final.,odb def v spef)

$(ECO1_DB): $(BUILD)/stamps/eco1_layout.sha256 $(BUILD)/pnr/6_final.odb $(PLATFORM)/.done
	@mkdir -p $(ECO1_DIR)/logs
	@echo "eco1: running flow/eco1.tcl on $(BUILD)/pnr/6_final.odb, log in $(ECO1_DIR)/logs/eco1.log"
	@rm -f $(ECO1_OUTPUTS)
	@start=$$(date +%s); \
	PLATFORM=$(PLATFORM) THREADS=$(THREADS) SDC_FILE=$(SDC_FILE) PNR_DIR=$(BUILD)/pnr ECO_DIR=$(ECO1_DIR) \
		$(OPENROAD) flow/eco1.tcl > $(ECO1_DIR)/logs/eco1.log 2>&1 || { \
		tail -20 $(ECO1_DIR)/logs/eco1.log; rm -f $(ECO1_OUTPUTS); echo "eco1: flow/eco1.tcl failed"; exit 1; }; \
	for output in $(ECO1_OUTPUTS); do \
		[ -s $$output ] || { rm -f $(ECO1_OUTPUTS); echo "eco1: flow/eco1.tcl wrote no $$output"; exit 1; }; \
	done; \
	echo "eco1: finished in $$(( $$(date +%s) - start )) s" | tee -a $(ECO1_DIR)/logs/eco1.log

$(filter-out $(ECO1_DB),$(ECO1_OUTPUTS)): $(ECO1_DB)

# Stream the GDS as the base's is streamed, and list the masks it changes
# Each metal and via layer is compared flat with the base's GDS, and the
# list goes to reports/eco1_masks.txt.
$(eval $(call content_stamp,eco1_masks,scripts/compare_masks.py))

$(ECO1_DIR)/6_final.gds: $(BUILD)/stamps/pnr_gds.sha256 $(BUILD)/stamps/eco1_masks.sha256 $(ECO1_DIR)/6_final.def \
		$(BUILD)/pnr/6_final.gds $(PLATFORM)/.done
	@echo "eco1: streaming $@, log in $(ECO1_DIR)/logs/6_gds.log"
	@$(KLAYOUT) -zz -rd platform=$(PLATFORM) -rd def_file=$(ECO1_DIR)/6_final.def \
		-rd out_file=$(@:.gds=.new.gds) -r scripts/stream_gds.py > $(ECO1_DIR)/logs/6_gds.log 2>&1 || { \
		tail -20 $(ECO1_DIR)/logs/6_gds.log; rm -f $(@:.gds=.new.gds); echo "eco1: GDS stream failed"; exit 1; }
	@tail -3 $(ECO1_DIR)/logs/6_gds.log
	@mv $(@:.gds=.new.gds) $@
	@echo "eco1: comparing the masks with $(BUILD)/pnr/6_final.gds, log in $(ECO1_DIR)/logs/6_masks.log"
	@mkdir -p $(ECO1_DIR)/reports
	@$(KLAYOUT) -zz -rd base_gds=$(BUILD)/pnr/6_final.gds -rd eco_gds=$@ \
		-rd out_file=$(ECO1_DIR)/reports/eco1_masks.txt -r scripts/compare_masks.py > $(ECO1_DIR)/logs/6_masks.log 2>&1 || { \
		tail -20 $(ECO1_DIR)/logs/6_masks.log; rm -f $@ $(ECO1_DIR)/reports/eco1_masks.txt; \
		echo "eco1: mask comparison failed"; exit 1; }
	@tail -1 $(ECO1_DIR)/logs/6_masks.log

eco1: $(ECO1_DB)
eco1_gds: $(ECO1_DIR)/6_final.gds

# Build, check and commit the hand-off views of the ECO layout
# handoff.mk is run again with the ECO's folders. Its script stamps are shared
# with the base, and its database and run stamps follow whichever layout was
# built last, so switching between the two rebuilds the views.
ECO1_HANDOFF := HANDOFF_DB=$(ECO1_DB) HANDOFF_DIR=$(ECO1_DIR)/handoff HANDOFF_WORK=$(ECO1_DIR)/handoff_work \
	HANDOFF_RUN=$(ECO1_HANDOFF_RUN)

eco1_handoff:
	@$(MAKE) --no-print-directory handoff $(ECO1_HANDOFF)

eco1_check_views:
	@$(MAKE) --no-print-directory check_views $(ECO1_HANDOFF) VIEWS_DIR=$(ECO1_DIR)/handoff

eco1_update_views:
	@$(MAKE) --no-print-directory update_views $(ECO1_HANDOFF)

# Count the cells of the ECO layout against the base
# A metal-only ECO adds, removes and resizes nothing, and the count lists the
# spares that it bound. The status is kept past tee, because /bin/sh has no
# pipefail.
eco1_added_cells: $(ECO1_DB)
	@mkdir -p $(ECO1_DIR)/checks
	@rm -f $(ECO1_DIR)/checks/added_cells.status
	@{ BEFORE_DB=$(BUILD)/pnr/6_final.odb AFTER_DB=$(ECO1_DB) \
		openroad -no_init -no_splash -exit -threads 1 scripts/added_cells.tcl 2>&1; \
		echo $$? > $(ECO1_DIR)/checks/added_cells.status; } | tee $(ECO1_DIR)/checks/added_cells.txt
	@status=$$(cat $(ECO1_DIR)/checks/added_cells.status); rm -f $(ECO1_DIR)/checks/added_cells.status; \
	if [ "$$status" != 0 ]; then echo "FAIL eco1_added_cells: see $(ECO1_DIR)/checks/added_cells.txt"; exit 1; fi; \
	for line in "added in all +0 " "resized, threshold voltage only +0 " "resized, drive strength or function +0 " \
		"removed +0 "; do \
		grep -Eq "^$$line" $(ECO1_DIR)/checks/added_cells.txt || { \
			echo "FAIL eco1_added_cells: the count does not show '$$line' for the ECO layout"; exit 1; }; \
	done; \
	echo "eco1_added_cells: PASS, no cell added, removed or resized"

# Run the project's own checks on the ECO layout, keeping every verdict
# The four-state reset check simulates the patched netlist, as the base's
# simulates its own. The floorplan check keeps the base's synthesized area,
# because the floorplan is the base's.
eco1_checks: $(ECO1_DB) $(ECO1_DIR)/6_final.gds $(ECO1_SYNTH)/chinle_ptw.v
	@status=0; \
	echo "eco1_checks: cells against the base"; \
	$(MAKE) --no-print-directory eco1_added_cells || status=1; \
	echo "eco1_checks: memory release"; \
	scripts/check_memory_release.sh $(PLATFORM) $(ECO1_SYNTH)/chinle_ptw.v $(ECO1_DIR)/6_final.v || status=1; \
	echo "eco1_checks: floorplan and scan targets"; \
	$(MAKE) --no-print-directory check_floorplan CHECK_DB=$(ECO1_DB) CHECK_SYNCHRONIZERS=6 || status=1; \
	echo "eco1_checks: scan flush, reset check, Vt mix, clock tree"; \
	$(MAKE) -k --no-print-directory checks CHECKS_DIR=$(ECO1_DIR)/checks SCAN_DB=$(ECO1_DB) VT_MIX_DB=$(ECO1_DB) \
		CLOCK_DB=$(ECO1_DB) CLOCK_SPEF=$(ECO1_DIR)/6_final.spef RESET_X_NETLIST=$(ECO1_SYNTH)/chinle_ptw.v || status=1; \
	echo "eco1_checks: clock tree against the base"; \
	scripts/compare_clock_tree.sh $(CHECKS_DIR)/clock_tree.log $(ECO1_DIR)/checks/clock_tree.log || status=1; \
	echo "eco1_checks: hand-off views"; \
	$(MAKE) --no-print-directory eco1_handoff eco1_check_views || status=1; \
	if [ $$status -ne 0 ]; then echo "eco1_checks: an own check failed"; fi; \
	exit $$status

# Run the patched register and bridge unit bench
.PHONY: eco1_regs_bridge
eco1_regs_bridge: $(ECO1_DIR)/src.done
	OUT_DIR=$(abspath $(ECO1_DIR))/regs_bridge $(ECO1_SRC)/tests/run_regs_bridge.sh

# Write the integration figures of the ECO layout
.PHONY: eco1_integration_figures
eco1_integration_figures:
	@$(MAKE) --no-print-directory integration_figures FIGURES_RUN=$(ECO1_HANDOFF_RUN) FIGURES_LAYOUT=$(ECO1_DIR) \
		FIGURES_HANDOFF=$(ECO1_DIR)/handoff FIGURES_CHECKS=$(ECO1_DIR)/checks \
		FIGURES_SIGNOFF=$(BUILD)/signoff/chinle_ptw_eco1 FIGURES_CHAINS=$(ECO1_DIR)/reports/scan_chains.txt

# Prove the walk reset rule on the patched bridge
# bmc runs 64 clk_walk edges at the 8:1 clock ratio, cover reaches both
# outcomes in the window and a replay after a long reset, and stale, which
# replays an access whose cfg_ack was seen, must fail.
.PHONY: eco1_rule
eco1_rule: $(ECO1_DIR)/src.done
	@rm -rf $(ECO1_DIR)/ack_write_rule && mkdir -p $(ECO1_DIR)/ack_write_rule
	cd $(ECO1_SRC)/tests/cases && for task in bmc cover stale; do \
		sby -f ack_write_rule.sby -d $(abspath $(ECO1_DIR))/ack_write_rule/$$task $$task > /dev/null || exit 1; \
		tail -1 $(abspath $(ECO1_DIR))/ack_write_rule/$$task/status; \
	done

# Draw the ECO's spares in red over the bridge's corner of the layout
# The spares are read from the binding report, since their names follow
# the base.
ECO1_PICTURE ?= runs/images/eco1_run$(ECO1_HANDOFF_RUN).png
.PHONY: eco1_picture
eco1_picture: $(ECO1_DIR)/6_final.def
	@cells=$$(awk '$$2 ~ /^spare_[0-9]+_/ {print $$2}' $(ECO1_DIR)/reports/eco1_binding.txt | paste -sd'|'); \
	[ -n "$$cells" ] || { echo "eco1_picture: no bound spares in $(ECO1_DIR)/reports/eco1_binding.txt"; exit 1; }; \
	$${PYTHON_EXE:-python3} scripts/layout_picture.py $(PLATFORM) $< $(ECO1_PICTURE) "^($$cells)$$" 0 75 45 113.13
