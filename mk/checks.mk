# Project checks beside sign-off

CHECKS_DIR := $(BUILD)/checks
CHECK_THREADS := 4
SCAN_DB ?= $(BUILD)/pnr/3_place.odb
VT_MIX_DB ?= $(BUILD)/pnr/3_place.odb
CLOCK_DB ?= $(BUILD)/pnr/6_final.odb
CLOCK_SPEF ?= $(BUILD)/pnr/6_final.spef
RESET_X_NETLIST ?= $(BUILD)/synth/chinle_ptw.v
CELL_MODEL_FILES := scripts/cell_models.sh tests/icg_cell.v $(MODEL_FILES) $(BUILD)/stamps/platform.sha256

.PHONY: checks scan_flush check_reset_x check_vt_mix check_clock_tree

checks: scan_flush check_reset_x check_vt_mix check_clock_tree
	@echo "checks: every check passed"

# Record a check as passed only when its script succeeds
# The log is kept either way, and a failed check leaves no result, so it runs
# again on the next call.
define run_check
	@mkdir -p $(CHECKS_DIR)
	@rm -f $@ $@.status
	@{ $(1) 2>&1; echo $$? > $@.status; } | tee $(CHECKS_DIR)/$(2).log
	@if [ "$$(cat $@.status)" != 0 ] || ! grep -qx '$(2): PASS.*' $(CHECKS_DIR)/$(2).log; then \
		echo "FAIL $(2): see $(CHECKS_DIR)/$(2).log"; rm -f $@.status; exit 1; fi
	@grep -x '$(2): PASS.*' $(CHECKS_DIR)/$(2).log | tail -1 > $@
	@rm -f $@.status
endef

# Shift a pattern through every scan chain
# The databases are read as they stand and never rebuilt from here, because a
# check should not start a placement run. Build them first with make place.
$(eval $(call content_stamp,scan_flush,scripts/scan_flush.sh scripts/scan_flush_netlist.tcl scripts/scan_flush_tb.sv $(CELL_MODEL_FILES) $(SCAN_DB)))

$(CHECKS_DIR)/scan_flush.pass: $(BUILD)/stamps/scan_flush.sha256 $(PLATFORM)/.done
	$(call run_check,PLATFORM=$(PLATFORM) SCAN_DIR=$(CHECKS_DIR)/scan_flush CHECK_THREADS=$(CHECK_THREADS) scripts/scan_flush.sh $(SCAN_DB),scan_flush)

scan_flush: $(CHECKS_DIR)/scan_flush.pass
	@echo "scan_flush: $(SCAN_DB) passed, log in $(CHECKS_DIR)/scan_flush.log"

# Simulate both resets in four states
# The netlist is rebuilt first when the RTL has changed, and then hashed.
$(eval $(call content_stamp,reset_x,scripts/check_reset_x.sh tests/reset_x_tb.sv $(CELL_MODEL_FILES) $(RESET_X_NETLIST)))

$(BUILD)/stamps/reset_x.sha256: $(RESET_X_NETLIST)

$(CHECKS_DIR)/reset_x.pass: $(BUILD)/stamps/reset_x.sha256 $(PLATFORM)/.done
	$(call run_check,PLATFORM=$(PLATFORM) RESET_X_DIR=$(CHECKS_DIR)/reset_x scripts/check_reset_x.sh $(RESET_X_NETLIST),reset_x)

check_reset_x: $(CHECKS_DIR)/reset_x.pass
	@echo "reset_x: $(RESET_X_NETLIST) passed, log in $(CHECKS_DIR)/reset_x.log"

# Count the standard cells by threshold voltage
$(eval $(call content_stamp,vt_mix,scripts/check_vt_mix.tcl $(VT_MIX_DB)))

$(CHECKS_DIR)/vt_mix.pass: $(BUILD)/stamps/vt_mix.sha256
	$(call run_check,CHECK_DB=$(VT_MIX_DB) openroad -no_init -no_splash -exit -threads $(CHECK_THREADS) scripts/check_vt_mix.tcl,vt_mix)

check_vt_mix: $(CHECKS_DIR)/vt_mix.pass
	@echo "vt_mix: $(VT_MIX_DB) passed, $$(cut -d' ' -f3- $<)"

# Measure clock skew and insertion delay at both corners
# Each corner is timed in a session of its own, and the fast one runs even
# when the slow one fails. SDC_FILE is set in pnr.mk, which is read after this
# file, so the stamp expands its name only when it runs.
$(eval $(call content_stamp,clock_tree,scripts/check_clock_tree.tcl flow/load.tcl $$(SDC_FILE) $(CLOCK_DB) $(CLOCK_SPEF)))

CLOCK_CHECK = PLATFORM=$(PLATFORM) THREADS=$(CHECK_THREADS) CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) \
	CLOCK_DIR=$(CHECKS_DIR)/clock_tree SDC_FILE=$(SDC_FILE) \
	openroad -no_init -no_splash -exit -threads $(CHECK_THREADS) scripts/check_clock_tree.tcl

$(CHECKS_DIR)/clock_tree.pass: $(BUILD)/stamps/clock_tree.sha256 $(PLATFORM)/.done
	$(call run_check,( status=0; for corner in slow fast; do CLOCK_CORNER=$$corner $(CLOCK_CHECK) || status=1; done; [ $$status = 0 ] && echo "clock_tree: PASS at slow and fast"; exit $$status ),clock_tree)

check_clock_tree: $(CHECKS_DIR)/clock_tree.pass
	@echo "clock_tree: $(CLOCK_DB) passed at slow and fast, figures in $(CHECKS_DIR)/clock_tree"

# Count the cells added after placement, and list the worst setup paths
# Both are reports for the run records, not pass or fail checks. The count
# still stops on a cell it cannot name, and the status is kept past tee,
# because /bin/sh has no pipefail.
ADDED_BEFORE_DB ?= $(BUILD)/pnr/3_place.odb
ADDED_AFTER_DB ?= $(BUILD)/pnr/6_final.odb
.PHONY: added_cells setup_paths
added_cells:
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/added_cells.status
	{ BEFORE_DB=$(ADDED_BEFORE_DB) AFTER_DB=$(ADDED_AFTER_DB) \
		openroad -no_init -no_splash -exit -threads 1 scripts/added_cells.tcl 2>&1; \
		echo $$? > $(CHECKS_DIR)/added_cells.status; } | tee $(CHECKS_DIR)/added_cells.txt
	@status=$$(cat $(CHECKS_DIR)/added_cells.status); rm -f $(CHECKS_DIR)/added_cells.status; \
		if [ "$$status" != 0 ]; then echo "FAIL added_cells: see $(CHECKS_DIR)/added_cells.txt"; exit 1; fi

setup_paths:
	@mkdir -p $(CHECKS_DIR)
	SETUP_DB=$(CLOCK_DB) SETUP_SPEF=$(CLOCK_SPEF) SDC_FILE=$(SDC_FILE) PLATFORM=$(PLATFORM) THREADS=$(CHECK_THREADS) \
		openroad -no_init -no_splash -exit scripts/setup_paths.tcl | tee $(CHECKS_DIR)/setup_paths.txt

# Prove the register port's request rule
# This backs the argument that mutant 23 of the sign-off draw cannot change
# an output under the interface's rules; the loose task must fail.
.PHONY: cfg_request_rule
cfg_request_rule:
	@rm -rf $(CHECKS_DIR)/cfg_request_rule && mkdir -p $(CHECKS_DIR)/cfg_request_rule
	cd tests/cases && for task in prove bmc cover loose; do \
		sby -f cfg_request_rule.sby -d $(abspath $(CHECKS_DIR))/cfg_request_rule/$$task $$task > /dev/null || exit 1; \
		tail -1 $(abspath $(CHECKS_DIR))/cfg_request_rule/$$task/status; \
	done

# Prove the registered tag comparison of the walk slots
# Every pair bit of equal_tags equals the comparison of the two stored tags
# after the first reset, so the response order of equal tags is that of the
# comparison it replaced. The stale task drops one update and must fail.
.PHONY: tag_pairs
tag_pairs:
	@rm -rf $(CHECKS_DIR)/tag_pairs && mkdir -p $(CHECKS_DIR)/tag_pairs
	cd tests/cases && for task in prove bmc stale; do \
		sby -f tag_pairs.sby -d $(abspath $(CHECKS_DIR))/tag_pairs/$$task $$task > /dev/null || exit 1; \
		tail -1 $(abspath $(CHECKS_DIR))/tag_pairs/$$task/status; \
	done
