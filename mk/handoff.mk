# Hand-off views for chip integration

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_DB ?= $(BUILD)/pnr/6_final.odb
HANDOFF_GDS ?= $(HANDOFF_DB:.odb=.gds)
HANDOFF_PARASITICS ?= extracted
# The run of record, named in the head of the abstract and Liberty views
HANDOFF_RUN ?= 13
HANDOFF_THREADS := 2
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_OPENROAD := openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS)

HANDOFF_SPEF := $(if $(filter extracted,$(HANDOFF_PARASITICS)),$(HANDOFF_DIR)/chinle_ptw.spef)
HANDOFF_LIBERTY := $(foreach corner,$(HANDOFF_CORNERS),chinle_ptw_$(corner)_early.lib chinle_ptw_$(corner)_late.lib)
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/, chinle_ptw.gds chinle_ptw.lef chinle_ptw.v \
	$(HANDOFF_LIBERTY) $(HANDOFF_MODES:%=chinle_ptw_%.sdc) chinle_ptw.pins) \
	$(HANDOFF_SPEF)

.PHONY: handoff update_views check_views

handoff: $(HANDOFF_VIEWS)
	@echo "handoff: views from $(HANDOFF_DB), parasitics $(HANDOFF_PARASITICS)"
	@for view in $^; do printf 'handoff: %-40s %10d bytes\n' $$view $$(stat -c %s $$view); done
	@test -n "$(HANDOFF_SPEF)" || echo "handoff: no SPEF, because the parasitics were estimated"

# Record the database and the parasitics setting
# The database is hashed once for every rule, after make has brought it up
# to date.
$(eval $(call content_stamp,handoff_db,$(HANDOFF_DB)))
$(BUILD)/stamps/handoff_db.sha256: $(HANDOFF_DB)

$(BUILD)/stamps/handoff_parameters.txt: FORCE
	@mkdir -p $(@D)
	@echo "HANDOFF_PARASITICS=$(HANDOFF_PARASITICS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Record the run label that heads the committed views
$(BUILD)/stamps/handoff_run.txt: FORCE
	@mkdir -p $(@D)
	@echo "HANDOFF_RUN=$(HANDOFF_RUN)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(eval $(call content_stamp,handoff_layout,scripts/handoff_layout.tcl))
$(eval $(call content_stamp,handoff_spef,scripts/handoff_spef.tcl $(BUILD)/stamps/platform.sha256))
$(eval $(call content_stamp,handoff_timing,scripts/handoff_timing.tcl constraints/chinle_ptw.sdc \
	constraints/func.sdc constraints/shift.sdc /opt/signoff/sdc.tcl \
	$(BUILD)/stamps/platform.sha256 $(BUILD)/stamps/handoff_parameters.txt))
$(eval $(call content_stamp,handoff_pins,scripts/pin_order.tcl))
$(BUILD)/stamps/handoff_timing.sha256: $(BUILD)/stamps/handoff_parameters.txt

# Run one OpenROAD session: log name, environment, script
define handoff_openroad
	@mkdir -p $(HANDOFF_WORK)/logs
	@echo "handoff: running $(3), log in $(HANDOFF_WORK)/logs/$(1).log"
	@start=$$(date +%s); \
	HANDOFF_DB=$(HANDOFF_DB) HANDOFF_RUN="$(HANDOFF_RUN)" PLATFORM=$(PLATFORM) THREADS=$(HANDOFF_THREADS) $(2) \
		$(HANDOFF_OPENROAD) $(3) > $(HANDOFF_WORK)/logs/$(1).log 2>&1 || { \
		tail -20 $(HANDOFF_WORK)/logs/$(1).log; rm -f $(HANDOFF_DIR)/*.new; echo "handoff: $(1) failed"; exit 1; }; \
	echo "handoff: $(1) finished in $$(( $$(date +%s) - start )) s" | tee -a $(HANDOFF_WORK)/logs/$(1).log
endef

# Copy the GDS
$(HANDOFF_DIR)/chinle_ptw.gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@.new
	mv $@.new $@

# Write the abstract and the netlist
$(HANDOFF_DIR)/chinle_ptw.lef $(HANDOFF_DIR)/chinle_ptw.v &: $(BUILD)/stamps/handoff_layout.sha256 \
		$(BUILD)/stamps/handoff_db.sha256 $(BUILD)/stamps/handoff_run.txt
	$(call handoff_openroad,layout,OUTPUT_DIR=$(HANDOFF_DIR),scripts/handoff_layout.tcl)

# Extract the parasitics
$(HANDOFF_DIR)/chinle_ptw.spef: $(BUILD)/stamps/handoff_spef.sha256 $(BUILD)/stamps/handoff_db.sha256 \
		$(PLATFORM)/.done
	$(call handoff_openroad,spef,OUTPUT=$@,scripts/handoff_spef.tcl)

# Write the early and late Liberty views of one corner
# Each corner has a session of its own, because with several corners loaded
# every view gets the slow corner's clock-to-output.
$(HANDOFF_DIR)/chinle_ptw_%_early.lib $(HANDOFF_DIR)/chinle_ptw_%_late.lib: $(BUILD)/stamps/handoff_timing.sha256 \
		$(BUILD)/stamps/handoff_db.sha256 $(BUILD)/stamps/handoff_run.txt $(PLATFORM)/.done $(HANDOFF_SPEF)
	$(call handoff_openroad,liberty_$*,VIEW=liberty CORNER=$* MODE=func OUTPUT=$(HANDOFF_DIR)/chinle_ptw_$* \
		PARASITICS=$(HANDOFF_PARASITICS) SPEF_FILE=$(HANDOFF_SPEF),scripts/handoff_timing.tcl)

# Write the resolved constraints of one mode
$(HANDOFF_DIR)/chinle_ptw_%.sdc: $(BUILD)/stamps/handoff_timing.sha256 $(BUILD)/stamps/handoff_db.sha256 \
		$(PLATFORM)/.done $(HANDOFF_SPEF)
	$(call handoff_openroad,sdc_$*,VIEW=sdc CORNER=ss MODE=$* OUTPUT=$@ \
		PARASITICS=$(HANDOFF_PARASITICS) SPEF_FILE=$(HANDOFF_SPEF),scripts/handoff_timing.tcl)

# Write the pin order
$(HANDOFF_DIR)/chinle_ptw.pins: $(BUILD)/stamps/handoff_pins.sha256 $(BUILD)/stamps/handoff_db.sha256
	$(call handoff_openroad,pins,OUTPUT=$@,scripts/pin_order.tcl)

# Copy the abstract and the timing views into the committed folder
# signoff's rebuilt check holds the copies to the next build, so they are
# renewed with every run of record.
COMMITTED_VIEWS := chinle_ptw.lef $(HANDOFF_LIBERTY) chinle_ptw.pins

update_views: $(addprefix $(HANDOFF_DIR)/,$(COMMITTED_VIEWS))
	@mkdir -p views
	@for view in $(COMMITTED_VIEWS); do \
		cp $(HANDOFF_DIR)/$$view views/$$view || exit 1; \
		echo "update_views: views/$$view, $$(head -1 views/$$view)"; \
	done

# Load the abstract and the timing views as the chip does
VIEWS_DIR ?= $(HANDOFF_DIR)
VIEWS_CHECK_DIR := $(HANDOFF_WORK)/check_views

# Time the block's own ports at one corner, for the views to be held to
$(VIEWS_CHECK_DIR)/block_%.txt: $(BUILD)/stamps/handoff_timing.sha256 $(BUILD)/stamps/handoff_db.sha256 \
		$(PLATFORM)/.done $(HANDOFF_SPEF)
	$(call handoff_openroad,block_$*,VIEW=ports CORNER=$* MODE=func OUTPUT=$@ \
		PARASITICS=$(HANDOFF_PARASITICS) SPEF_FILE=$(HANDOFF_SPEF),scripts/handoff_timing.tcl)

check_views: $(PLATFORM)/.done $(HANDOFF_CORNERS:%=$(VIEWS_CHECK_DIR)/block_%.txt)
	@mkdir -p $(VIEWS_CHECK_DIR)
	@echo "check_views: $(VIEWS_DIR), log in $(VIEWS_CHECK_DIR)/check_views.log"
	@VIEWS_DIR=$(VIEWS_DIR) PLATFORM=$(PLATFORM) CHECK_DIR=$(VIEWS_CHECK_DIR) \
		$(HANDOFF_OPENROAD) scripts/check_views.tcl 2>&1 | tee $(VIEWS_CHECK_DIR)/check_views.log; \
		grep -qx 'check_views: PASS.*' $(VIEWS_CHECK_DIR)/check_views.log
