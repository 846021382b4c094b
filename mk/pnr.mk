# Floorplan, power grid and placement

PNR_DIR ?= $(BUILD)/pnr
# Prefix of the stage stamps, so that another layout can be built beside this one
PNR_TAG ?=
NETLIST ?= $(BUILD)/synth/chinle_ptw.v
AREA_FILE ?= $(BUILD)/synth/area.txt
SDC_FILE ?= constraints/chinle_ptw.sdc
OPENROAD ?= openroad -no_init -no_splash -exit
PNR_ENV = PLATFORM=$(PLATFORM) PNR_DIR=$(PNR_DIR) NETLIST=$(NETLIST) AREA_FILE=$(AREA_FILE) SDC_FILE=$(SDC_FILE)

$(eval $(call content_stamp,$(PNR_TAG)pnr_floorplan,flow/load.tcl flow/floorplan.tcl $(SDC_FILE)))
$(eval $(call content_stamp,$(PNR_TAG)pnr_pdn,flow/load.tcl flow/pdn.tcl))
$(eval $(call content_stamp,$(PNR_TAG)pnr_global_place,flow/load.tcl flow/global_place.tcl flow/spares.tcl flow/scan_chains.tcl flow/scan_order.tcl $(SDC_FILE)))
$(eval $(call content_stamp,$(PNR_TAG)pnr_place,flow/load.tcl flow/place.tcl $(SDC_FILE)))

# Run one OpenROAD stage: script, log name
define run_openroad
	@mkdir -p $(PNR_DIR)/logs
	@echo "pnr: running $(1), log in $(PNR_DIR)/logs/$(2).log"
	@start=$$(date +%s); \
	$(PNR_ENV) $(OPENROAD) $(1) > $(PNR_DIR)/logs/$(2).log 2>&1 || { \
		tail -20 $(PNR_DIR)/logs/$(2).log; echo "pnr: $(1) failed"; exit 1; }; \
	echo "pnr: $(2) finished in $$(( $$(date +%s) - start )) s" | tee -a $(PNR_DIR)/logs/$(2).log
endef

$(PNR_DIR)/1_floorplan.odb: $(BUILD)/stamps/$(PNR_TAG)pnr_floorplan.sha256 $(NETLIST) $(AREA_FILE) $(PLATFORM)/.done
	$(call run_openroad,flow/floorplan.tcl,1_floorplan)

$(PNR_DIR)/2_pdn.odb: $(BUILD)/stamps/$(PNR_TAG)pnr_pdn.sha256 $(PNR_DIR)/1_floorplan.odb
	$(call run_openroad,flow/pdn.tcl,2_pdn)

$(PNR_DIR)/3_gpl.odb: $(BUILD)/stamps/$(PNR_TAG)pnr_global_place.sha256 $(PNR_DIR)/2_pdn.odb
	$(call run_openroad,flow/global_place.tcl,3_gpl)

$(PNR_DIR)/3_place.odb: $(BUILD)/stamps/$(PNR_TAG)pnr_place.sha256 $(PNR_DIR)/3_gpl.odb
	$(call run_openroad,flow/place.tcl,3_place)

.PHONY: floorplan pdn gpl place check_floorplan
floorplan: $(PNR_DIR)/1_floorplan.odb
pdn: $(PNR_DIR)/2_pdn.odb
gpl: $(PNR_DIR)/3_gpl.odb
place: $(PNR_DIR)/3_place.odb

# Hold a placed database to the floorplan and scan targets
CHECK_DB ?= $(PNR_DIR)/3_gpl.odb
CHECK_SYNCHRONIZERS ?= 5
check_floorplan: $(CHECK_DB)
	$(PNR_ENV) CHECK_DB=$(CHECK_DB) CHECK_SYNCHRONIZERS=$(CHECK_SYNCHRONIZERS) $(OPENROAD) scripts/check_floorplan.tcl

# Break a synchronizer's stitching and hold the check to failing on it
.PHONY: check_floorplan_split
check_floorplan_split: $(PNR_DIR)/3_gpl.odb
	@mkdir -p $(PNR_DIR)/checks
	GOOD_DB=$< BAD_DB=$(PNR_DIR)/checks/split_synchronizer.odb $(OPENROAD) tests/cases/split_synchronizer.tcl
	@$(MAKE) --no-print-directory check_floorplan CHECK_DB=$(PNR_DIR)/checks/split_synchronizer.odb \
		> $(PNR_DIR)/checks/split_synchronizer.log 2>&1; \
	if grep -q "^FAIL synchronizer_stitching:" $(PNR_DIR)/checks/split_synchronizer.log; then \
		grep "^FAIL synchronizer_stitching:" $(PNR_DIR)/checks/split_synchronizer.log; \
		echo "check_floorplan_split: PASS, the check fails on the split synchronizer"; \
	else \
		cat $(PNR_DIR)/checks/split_synchronizer.log; \
		echo "check_floorplan_split: FAIL, the check did not fail on the split synchronizer"; exit 1; \
	fi

# Layout picture of the placed design, by unit
PICTURE ?= runs/images/place.png
PICTURE_STAGE ?= 3_place
.PHONY: picture
# The DEF has a name of its own, so that a picture of the final stage leaves
# the final DEF, and with it the GDS, as they are.
picture: $(PNR_DIR)/$(PICTURE_STAGE).odb
	echo "read_db $<; write_def $(PNR_DIR)/$(PICTURE_STAGE)_picture.def" | $(OPENROAD) > /dev/null
	$${PYTHON_EXE:-python3} scripts/layout_picture.py $(PLATFORM) $(PNR_DIR)/$(PICTURE_STAGE)_picture.def $(PICTURE)
