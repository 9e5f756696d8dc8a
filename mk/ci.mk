# Continuous integration suite and the project's own target checks

SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants
TARGETS_ODB ?= $(BUILD)/dcc_slice/results/3_3_place_gp.odb
TARGETS_ENV = TARGET_CONFIG=$(ROOT)/flow/dcc_slice/config.mk TARGET_SYNTH=$(BUILD)/dcc_slice/reports/synth_figures.txt

# Hold the placed slice to its floorplan and scan targets
check-targets: flow-slice-place
	@echo "targets: checking $(TARGETS_ODB)"
	@$(TARGETS_ENV) TARGET_ODB=$(TARGETS_ODB) openroad -exit -no_init $(ROOT)/scripts/check_slice_targets.tcl 2>&1 \
	  | grep '^targets' | tee $(BUILD)/check_targets.log; \
	  test "$$(tail -n 1 $(BUILD)/check_targets.log)" = "targets: all targets met"

# The targets check must fail on a bad setting and on a database without chains
check-targets-selftest: flow-slice-place
	@echo "targets: self-test on a wrong routing layer and an unstitched floorplan"
	@TARGET_CONFIG=$(ROOT)/tests/cases/targets_bad_config.mk TARGET_SYNTH=$(BUILD)/dcc_slice/reports/synth_figures.txt \
	  TARGET_ODB=$(TARGETS_ODB) openroad -exit -no_init $(ROOT)/scripts/check_slice_targets.tcl > $(BUILD)/targets_bad_layer.log 2>&1; \
	  test $$? -ne 0 && grep -q 'FAIL MAX_ROUTING_LAYER' $(BUILD)/targets_bad_layer.log \
	  || { echo "targets: the check passed a wrong routing layer"; exit 1; }
	@$(TARGETS_ENV) TARGET_ODB=$(BUILD)/dcc_slice/results/2_floorplan.odb \
	  openroad -exit -no_init $(ROOT)/scripts/check_slice_targets.tcl > $(BUILD)/targets_no_chains.log 2>&1; \
	  test $$? -ne 0 && grep -q 'FAIL chain 0' $(BUILD)/targets_no_chains.log \
	  || { echo "targets: the check passed a database without chains"; exit 1; }
	@echo "targets: self-test passed"

# Sign-off groups that need only the sources, at both levels
signoff-ci:
	@for level in dcc_slice phobos_dcc; do \
	  echo "signoff: $$level --only $(SIGNOFF_CI_CHECKS)"; \
	  signoff run signoff/$$level.toml --only $(SIGNOFF_CI_CHECKS) --out $(BUILD)/signoff/ci_$$level \
	    > $(BUILD)/signoff_ci_$$level.log 2>&1; code=$$?; \
	  grep -E '^(PASS|FAIL|OPEN|N/A|ERROR)|^SIGNOFF' $(BUILD)/signoff_ci_$$level.log; \
	  test $$code -eq 0 || exit 1; \
	done

# Constraints and taps before routing, at both levels
signoff-early: flow-slice-place flow-top-synth
	@echo "signoff: early dcc_slice on the placed database"
	@signoff run signoff/dcc_slice.toml --early $(BUILD)/dcc_slice/results/3_3_place_gp.odb > $(BUILD)/early_dcc_slice.log 2>&1; \
	  code=$$?; grep -E '^(PASS|FAIL|SIGNOFF)' $(BUILD)/early_dcc_slice.log; test $$code -eq 0
	@echo "signoff: early phobos_dcc on the synthesized netlist"
	@signoff run signoff/phobos_dcc.toml --early $(BUILD)/phobos_dcc/results/1_2_yosys.v > $(BUILD)/early_phobos_dcc.log 2>&1; \
	  code=$$?; grep -E '^(PASS|FAIL|SIGNOFF)' $(BUILD)/early_phobos_dcc.log; test $$code -eq 0

# Everything CI runs, in order of cost, with a tally of the stages
TEST_STAGES ?= model-test cases bench-iverilog signoff-ci check-targets check-targets-selftest signoff-early

test:
	@passed=0; failed=0; \
	for stage in $(TEST_STAGES); do \
	  echo "test: $$stage"; \
	  if $(MAKE) --no-print-directory $$stage; then \
	    passed=$$((passed + 1)); echo "test: $$stage passed"; \
	  else \
	    failed=$$((failed + 1)); echo "test: $$stage FAILED"; \
	  fi; \
	done; \
	echo "test: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: check-targets check-targets-selftest signoff-ci signoff-early test
