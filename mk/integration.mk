# Pin order and figures for chip integration

# Rebuild the pin order with a new run label
# The file names the run in its head, as the abstract does.
$(HANDOFF_DIR)/chinle_ptw.pins: $(BUILD)/stamps/handoff_run.txt
