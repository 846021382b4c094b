# Continuous integration

CI_DIR := $(BUILD)/ci
CI_JOBS ?= 8

.PHONY: ci ci-signoff ci-patched ci-formal ci-flow ci-early

ci: ci-signoff ci-patched ci-formal ci-flow ci-early
	@echo "ci: every step passed"

# Check the lock, the design files, the bench, coverage and the mutants
ci-signoff:
	@echo "ci: signoff lock, design, bench, coverage, mutants"
	signoff run signoff/chinle_ptw.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_DIR)/signoff

# Check the patched copy as the base is checked
# The early run on the patched netlist is left out to keep CI near 25
# minutes, because with its synthesis it adds about two and a half.
ci-patched:
	@echo "ci: patched copy, signoff lock, design, bench, coverage, mutants"
	$(MAKE) --no-print-directory patched_src
	signoff run signoff/chinle_ptw_patched.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) \
		--out $(CI_DIR)/signoff_patched
	$(MAKE) --no-print-directory patched_regs_bridge

# Run the formal proofs and the protocol models
# Three jobs let the long tag_pairs proof and the walk reset rule (one
# thread each) run beside the models (four threads). The prove tasks have no
# bound of their own, so the step is cut off after CI_FORMAL_SECONDS, and a
# cut-off run fails.
CI_FORMAL_SECONDS ?= 1800

ci-formal: ci-patched
	@echo "ci: formal proofs and protocol models (limit $(CI_FORMAL_SECONDS) s)"
	timeout $(CI_FORMAL_SECONDS) $(MAKE) -j 3 cfg_request_rule tag_pairs model patched_rule

# Run the flow through global placement and hold it to the floorplan
ci-flow: $(PLATFORM)/.done
	@echo "ci: flow through global placement"
	$(MAKE) gpl
	scripts/check_memory_release.sh $(PLATFORM) $(BUILD)/synth/chinle_ptw.v
	$(MAKE) check_floorplan CHECK_DB=$(BUILD)/pnr/3_gpl.odb
	$(MAKE) check_floorplan_split

# Judge the constraints on the placed database
ci-early: ci-flow
	@echo "ci: early sign-off on the placed database"
	signoff run signoff/chinle_ptw.toml --early $(BUILD)/pnr/3_gpl.odb -j $(CI_JOBS) --out $(CI_DIR)/early
