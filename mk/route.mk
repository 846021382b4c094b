# Clock tree, routing and final views

ROUTE_WORK ?= $(BUILD)/route_work
KLAYOUT ?= klayout

$(eval $(call content_stamp,$(PNR_TAG)pnr_cts,flow/load.tcl flow/reports.tcl flow/hold.tcl flow/scan_order.tcl flow/scan_restitch.tcl flow/cts.tcl $(SDC_FILE)))
$(eval $(call content_stamp,$(PNR_TAG)pnr_global_route,flow/load.tcl flow/reports.tcl flow/hold.tcl flow/guides.tcl flow/scan_order.tcl flow/global_route.tcl $(SDC_FILE)))
$(eval $(call content_stamp,$(PNR_TAG)pnr_detail_route,flow/load.tcl flow/detail_route.tcl))
$(eval $(call content_stamp,$(PNR_TAG)pnr_eco,flow/load.tcl flow/reports.tcl flow/hold.tcl flow/guides.tcl flow/scan_order.tcl flow/eco.tcl $(SDC_FILE)))
$(eval $(call content_stamp,$(PNR_TAG)pnr_final,flow/load.tcl flow/reports.tcl flow/hold.tcl flow/scan_order.tcl flow/final.tcl $(SDC_FILE)))
$(eval $(call content_stamp,$(PNR_TAG)pnr_gds,scripts/stream_gds.py))

# The chains are stitched again after the tree, so the stage holds them to
# the scan targets before it counts as done.
$(PNR_DIR)/4_cts.odb: $(BUILD)/stamps/$(PNR_TAG)pnr_cts.sha256 $(PNR_DIR)/3_place.odb
	$(call run_openroad,flow/cts.tcl,4_cts)
	@$(PNR_ENV) CHECK_DB=$@ CHECK_SYNCHRONIZERS=$(CHECK_SYNCHRONIZERS) $(OPENROAD) scripts/check_floorplan.tcl \
		> $(PNR_DIR)/logs/4_cts_scan.log 2>&1 || { \
		grep FAIL $(PNR_DIR)/logs/4_cts_scan.log; rm -f $@; echo "pnr: the restitched chains fail the scan targets"; exit 1; }
	@grep -E '^PASS (chain|scan)' $(PNR_DIR)/logs/4_cts_scan.log | tail -3

$(PNR_DIR)/5_1_grt.odb: $(BUILD)/stamps/$(PNR_TAG)pnr_global_route.sha256 $(PNR_DIR)/4_cts.odb
	$(call run_openroad,flow/global_route.tcl,5_1_grt)

$(PNR_DIR)/5_2_route.odb: $(BUILD)/stamps/$(PNR_TAG)pnr_detail_route.sha256 $(PNR_DIR)/5_1_grt.odb
	$(call run_openroad,flow/detail_route.tcl,5_2_route)

# Repair the last violations in up to three rounds
# A round that finds nothing to repair keeps its input, and the stage stops.
ECO_ROUNDS := 1 2 3
export ECO_ROUND
$(PNR_DIR)/5_3_eco.odb: $(BUILD)/stamps/$(PNR_TAG)pnr_eco.sha256 $(PNR_DIR)/5_2_route.odb
	@rm -f $(PNR_DIR)/5_3_eco_round*.odb
	@for round in $(ECO_ROUNDS); do \
		$(MAKE) --no-print-directory eco_round ECO_ROUND=$$round || exit 1; \
		last=$$round; \
		if grep -q '^Nothing violated' $(PNR_DIR)/reports/5_3_eco_round$$round.txt; then break; fi; \
	done; \
	cp $(PNR_DIR)/reports/5_3_eco_round$$last.txt $(PNR_DIR)/reports/5_3_eco.txt; \
	cp $(PNR_DIR)/reports/5_3_eco_round$${last}_drc.rpt $(PNR_DIR)/reports/5_3_eco_drc.rpt; \
	cp $(PNR_DIR)/5_3_eco_round$$last.odb $@.new && mv $@.new $@; \
	echo "pnr: ECO stopped after round $$last"

.PHONY: eco_round
eco_round:
	$(call run_openroad,flow/eco.tcl,5_3_eco_round$(ECO_ROUND))

$(PNR_DIR)/6_final.odb: $(BUILD)/stamps/$(PNR_TAG)pnr_final.sha256 $(PNR_DIR)/5_3_eco.odb
	$(call run_openroad,flow/final.tcl,6_final)

$(PNR_DIR)/6_final.def $(PNR_DIR)/6_final.v: $(PNR_DIR)/6_final.odb

# Stream the GDS
# KLayout takes the format from the file name, so the temporary file ends
# in .gds. It reads the kit's technology file of the memory-release copy, and the
# script hands it absolute LEF paths because the file's own are relative.
$(PNR_DIR)/6_final.gds: $(BUILD)/stamps/$(PNR_TAG)pnr_gds.sha256 $(PNR_DIR)/6_final.def
	@echo "pnr: streaming $@, log in $(PNR_DIR)/logs/6_gds.log"
	@$(KLAYOUT) -zz -rd platform=$(PLATFORM) -rd def_file=$(PNR_DIR)/6_final.def \
		-rd out_file=$(@:.gds=.new.gds) -r scripts/stream_gds.py > $(PNR_DIR)/logs/6_gds.log 2>&1 || { \
		tail -20 $(PNR_DIR)/logs/6_gds.log; rm -f $(@:.gds=.new.gds); echo "pnr: GDS stream failed"; exit 1; }
	@mv $(@:.gds=.new.gds) $@
	@tail -3 $(PNR_DIR)/logs/6_gds.log

.PHONY: cts grt route eco final gds
cts: $(PNR_DIR)/4_cts.odb
grt: $(PNR_DIR)/5_1_grt.odb
route: $(PNR_DIR)/5_2_route.odb
eco: $(PNR_DIR)/5_3_eco.odb
final: $(PNR_DIR)/6_final.odb
gds: $(PNR_DIR)/6_final.gds
