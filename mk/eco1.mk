# ECO 1: register accesses across a walk reset

ECO1_DIR := $(BUILD)/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_SYNTH := $(ECO1_DIR)/synth
ECO1_PATCH := eco/eco1_ack_write.patch
ECO1_EXTRA_PATCH ?=
ECO1_SOURCES := $(shell find rtl tb tests model -type f | LC_ALL=C sort)

.PHONY: eco1_src eco1_synth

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
