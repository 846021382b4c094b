# Pin order and figures for chip integration

FIGURES_RUN ?= $(HANDOFF_RUN)
FIGURES_FILE := doc/integration_figures.rst

.PHONY: integration_figures

# Rebuild the pin order with a new run label
# The file names the run in its head, as the abstract does.
$(HANDOFF_DIR)/chinle_ptw.pins: $(BUILD)/stamps/handoff_run.txt

# Write the figures of the integration notes from the release build
# The build is read as it stands and nothing in it is remade, because a page
# of figures should not start a layout or a sign-off run. A missing or
# unreadable input stops the script and leaves the committed page as it was.
# FIGURES_LAYOUT and the folders after it name another layout, such as
# the patched one (make patched_integration_figures).
FIGURES_LAYOUT ?= $(BUILD)/pnr
FIGURES_HANDOFF ?= $(HANDOFF_DIR)
FIGURES_CHECKS ?= $(CHECKS_DIR)
FIGURES_SIGNOFF ?= $(BUILD)/signoff/chinle_ptw
FIGURES_CHAINS ?= $(FIGURES_LAYOUT)/reports/scan_restitch.txt
FIGURES_DESIGN ?= design.json

integration_figures:
	@start=$$(date +%s); \
	$${PYTHON_EXE:-python3} scripts/integration_figures.py --run "$(FIGURES_RUN)" --build $(BUILD) \
		--platform $(PLATFORM) --work $(BUILD)/integration_figures --output $(FIGURES_FILE) \
		--layout $(FIGURES_LAYOUT) --handoff $(FIGURES_HANDOFF) --checks $(FIGURES_CHECKS) \
		--signoff $(FIGURES_SIGNOFF) --chains $(FIGURES_CHAINS) --design $(FIGURES_DESIGN) && \
	echo "integration_figures: finished in $$(( $$(date +%s) - start )) s"
