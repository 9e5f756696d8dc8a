# Continuous integration suite and the project's own target checks

SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants
TARGETS_ODB ?= $(BUILD)/dcc_slice/results/3_3_place_gp.odb
TARGETS_ENV = TARGET_CONFIG=$(ROOT)/flow/dcc_slice/config.mk TARGET_SYNTH=$(BUILD)/dcc_slice/reports/synth_figures.txt \
  TARGET_PENDING=$(ROOT)/signoff/pending

# Threads of one sign-off run, fewer when make test runs the levels side by side
SIGNOFF_CI_CORES ?= $(shell nproc)

# Hold the placed slice to its floorplan and scan targets. A missed target
# passes only under its key in signoff/pending.
check-targets: flow-slice-place
	@echo "targets: checking $(TARGETS_ODB)"
	@$(TARGETS_ENV) TARGET_ODB=$(TARGETS_ODB) openroad -exit -no_init $(ROOT)/scripts/check_slice_targets.tcl 2>&1 \
	  | grep '^targets' | tee $(BUILD)/check_targets.log; \
	  case "$$(tail -n 1 $(BUILD)/check_targets.log)" in \
	    "targets: all targets met"|"targets: every other target met, "*" pending ("*")") ;; \
	    *) exit 1;; \
	  esac

# The targets check must fail on a bad setting, on a database without chains
# and on a starting utilization off 54% without its pending row
check-targets-selftest: flow-slice-place
	@echo "targets: self-test on a wrong routing layer, an unstitched floorplan and an unlisted utilization"
	@TARGET_CONFIG=$(ROOT)/tests/cases/targets_bad_config.mk TARGET_SYNTH=$(BUILD)/dcc_slice/reports/synth_figures.txt \
	  TARGET_ODB=$(TARGETS_ODB) openroad -exit -no_init $(ROOT)/scripts/check_slice_targets.tcl > $(BUILD)/targets_bad_layer.log 2>&1; \
	  test $$? -ne 0 && grep -q 'FAIL MAX_ROUTING_LAYER' $(BUILD)/targets_bad_layer.log \
	  || { echo "targets: the check passed a wrong routing layer"; exit 1; }
	@$(TARGETS_ENV) TARGET_ODB=$(BUILD)/dcc_slice/results/2_floorplan.odb \
	  openroad -exit -no_init $(ROOT)/scripts/check_slice_targets.tcl > $(BUILD)/targets_no_chains.log 2>&1; \
	  test $$? -ne 0 && grep -q 'FAIL chain 0' $(BUILD)/targets_no_chains.log \
	  || { echo "targets: the check passed a database without chains"; exit 1; }
	@$(TARGETS_ENV) TARGET_ODB=$(TARGETS_ODB) TARGET_SYNTH=$(ROOT)/tests/cases/targets_large_synth.txt \
	  TARGET_PENDING=$(ROOT)/tests/cases/targets_pending \
	  openroad -exit -no_init $(ROOT)/scripts/check_slice_targets.tcl > $(BUILD)/targets_unlisted.log 2>&1; \
	  test $$? -ne 0 && grep -q 'FAIL starting utilization' $(BUILD)/targets_unlisted.log \
	  || { echo "targets: the check passed a starting utilization of 64.1% without its pending row"; exit 1; }
	@echo "targets: self-test passed"

# The derate check of written constraints and the budget table's verdict must
# pass a good input and fail a bad one
checks-selftest:
	@mkdir -p $(BUILD)
	@echo "checks: derates of written constraints, kept and cleared"
	@tclsh $(ROOT)/scripts/check_derates.tcl $(ROOT)/constraints/dcc_slice.sdc $(ROOT)/tests/cases/derates_written.sdc
	@tclsh $(ROOT)/scripts/check_derates.tcl $(ROOT)/constraints/dcc_slice.sdc $(ROOT)/tests/cases/derates_cleared.sdc \
	  > $(BUILD)/derates_cleared.log 2>&1; \
	  test $$? -ne 0 && grep -q 'FAIL design cell_delay early 0.95 is not set' $(BUILD)/derates_cleared.log \
	  || { echo "checks: the derate check passed constraints without derates"; exit 1; }
	@echo "checks: budget table verdict, met and missed"
	@tclsh $(ROOT)/scripts/budget_judge.tcl $(ROOT)/tests/cases/budget_table_met.csv
	@tclsh $(ROOT)/scripts/budget_judge.tcl $(ROOT)/tests/cases/budget_table_missed.csv > $(BUILD)/budget_missed.log 2>&1; \
	  test $$? -ne 0 && grep -q 'FAIL rb_rdata_ready of u_slice_ne has -4.2 ps of setup slack' $(BUILD)/budget_missed.log \
	  && grep -q 'FAIL rsp_inputs of u_slice_nw uses 34.3 ps outside the slice, under its 40-ps minimum' $(BUILD)/budget_missed.log \
	  || { echo "checks: the budget table verdict passed a negative group"; exit 1; }
	@echo "checks: short-edge spacing, clean and bad layouts"
	@$(or $(PYTHON_EXE),python3) $(ROOT)/tests/cases/short_edge_layouts.py $(BUILD)/short_edges
	@$(or $(PYTHON_EXE),python3) $(ROOT)/scripts/check_short_edges.py $(BUILD)/short_edges/short_edges_clean.gds TOP M2 M3 M8 M9
	@$(or $(PYTHON_EXE),python3) $(ROOT)/scripts/check_short_edges.py $(BUILD)/short_edges/short_edges_bad.gds TOP M2 M3 M8 M9 \
	  > $(BUILD)/short_edges_bad.log 2>&1; \
	  test $$? -eq 1 && for rule in M2.S.1 M2.S.2 M2.S.3 M2.S.4-5 M3.S.2 M8.S.2 M9.S.2; do \
	    grep -q "FAIL $$rule: 1 gaps" $(BUILD)/short_edges_bad.log || exit 1; done \
	  || { echo "checks: the short-edge check passed a layout with a gap under its minimum"; exit 1; }
	@echo "checks: self-test passed"

# Sign-off groups that need only the sources, at both levels (make -j2 runs
# them side by side, each in its own folder)
SIGNOFF_CI_LEVELS := dcc_slice phobos_dcc

signoff-ci: $(SIGNOFF_CI_LEVELS:%=signoff-ci-%)

$(SIGNOFF_CI_LEVELS:%=signoff-ci-%): signoff-ci-%:
	@echo "signoff: $* --only $(SIGNOFF_CI_CHECKS)"
	@signoff run signoff/$*.toml --only $(SIGNOFF_CI_CHECKS) -j $(SIGNOFF_CI_CORES) --out $(BUILD)/signoff/ci_$* \
	  > $(BUILD)/signoff_ci_$*.log 2>&1; code=$$?; \
	  grep -E '^(PASS|FAIL|OPEN|N/A|ERROR)|^SIGNOFF' $(BUILD)/signoff_ci_$*.log; test $$code -eq 0

# Constraints and taps before routing, at both levels
signoff-early: signoff-early-dcc_slice signoff-early-phobos_dcc

signoff-early-dcc_slice: flow-slice-place
	@echo "signoff: early dcc_slice on the placed database"
	@signoff run signoff/dcc_slice.toml --early $(BUILD)/dcc_slice/results/3_3_place_gp.odb -j $(SIGNOFF_CI_CORES) \
	  > $(BUILD)/early_dcc_slice.log 2>&1; \
	  code=$$?; grep -E '^(PASS|FAIL|SIGNOFF)' $(BUILD)/early_dcc_slice.log; test $$code -eq 0

signoff-early-phobos_dcc: flow-slice-place flow-top-synth
	@echo "signoff: early phobos_dcc on the synthesized netlist"
	@signoff run signoff/phobos_dcc.toml --early $(BUILD)/phobos_dcc/results/1_2_yosys.v -j $(SIGNOFF_CI_CORES) \
	  > $(BUILD)/early_phobos_dcc.log 2>&1; \
	  code=$$?; grep -E '^(PASS|FAIL|SIGNOFF)' $(BUILD)/early_phobos_dcc.log; test $$code -eq 0

.PHONY: check-targets check-targets-selftest checks-selftest signoff-ci signoff-early \
  $(SIGNOFF_CI_LEVELS:%=signoff-ci-%) signoff-early-dcc_slice signoff-early-phobos_dcc

# Everything CI runs, with a tally of the stages. The stages run side by side
# as far as the flow allows, each into its own log in build/test.
TEST_STAGES ?= model-test cases bench-iverilog bench-probes signoff-ci check-targets check-targets-selftest checks-selftest \
  signoff-early
TEST_LOGS := $(BUILD)/test

# Flow stages that the later stages share. Each runs once, as a stage of its
# own, and the stages after it are run with make -o, which takes it as done.
# Otherwise every one of them would run the flow's checks again, into the
# same logs at the same time.
TEST_FLOW := flow-slice-place flow-top-synth

test-stage-flow-top-synth test-stage-check-targets test-stage-check-targets-selftest: test-stage-flow-slice-place
test-stage-signoff-early: test-stage-flow-slice-place test-stage-flow-top-synth

# Threads on 15 cores: 4 for the slice flow, 5 for each sign-off level and
# one for the small stages. The slice flow keeps its own count outside CI,
# because the count is part of its stage hashes and a local make test must
# find the placed slice up to date.
TEST_SIGNOFF_CORES ?= 5
ifeq ($(CI),true)
TEST_SLICE_CORES ?= 4
endif
TEST_SLICE_CORES ?= $(SLICE_CORES)

# ORFS must make its goals one at a time, so the flow stages run without
# make's jobs, and their output reaches the log as it comes. Each sign-off
# stage runs its two levels as two jobs and keeps each level's lines together.
# TEST_JOBS is enough for every stage and both second levels at once.
TEST_FLAGS_flow-slice-place = -j1 -Onone SLICE_CORES=$(TEST_SLICE_CORES)
TEST_FLAGS_flow-top-synth = -j1 -Onone
TEST_FLAGS_signoff-ci = -Otarget SIGNOFF_CI_CORES=$(TEST_SIGNOFF_CORES)
TEST_FLAGS_signoff-early = -Otarget SIGNOFF_CI_CORES=$(TEST_SIGNOFF_CORES)
TEST_JOBS ?= 12

# A short log is shown whole when its stage ends. A long one (the flow) is cut
# to the project's own lines and sign-off verdicts, and to its last lines on a
# failure.
TEST_SHOW = if [ $$(wc -l < $$log) -le 80 ]; then cat $$log; else \
  grep -E '^[a-z][-a-z0-9_]*: |^(PASS|FAIL|OPEN|N/A|ERROR|SIGNOFF) ' $$log; \
  [ $$code -eq 0 ] || { echo "test: last lines of $$log"; tail -n 30 $$log; }; fi

# Run one stage into its log and write its result and time. A stage whose
# flow failed is not run and fails too.
$(addprefix test-stage-,$(TEST_FLOW) $(TEST_STAGES)): test-stage-%:
	@echo "test: $* starts"
	@log=$(TEST_LOGS)/$*.log; start=$$(date +%s); failed=; \
	for need in $(patsubst test-stage-%,%,$^); do \
	  grep -qs '^passed' $(TEST_LOGS)/$$need.result || failed="$$failed $$need"; \
	done; \
	if [ -n "$$failed" ]; then \
	  echo "test: $* not run, because$$failed did not pass" > $$log; code=1; \
	else \
	  $(MAKE) --no-print-directory $(if $(filter $*,$(TEST_FLOW)),,$(TEST_FLOW:%=-o %)) $(TEST_FLAGS_$*) $* \
	    > $$log 2>&1; code=$$?; \
	fi; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$code -eq 0 ]; then result=passed; else result=FAILED; fi; \
	echo "$$result $$seconds" > $(TEST_LOGS)/$*.result; \
	echo "test: $* $$result in $$seconds s, log $$log"; \
	$(TEST_SHOW); true

# Output is held per recipe line, so that each stage's report comes as one
# block. A flow stage that no stage asked for has no result and is left out
# of the tally.
test:
	@rm -rf $(TEST_LOGS) && mkdir -p $(TEST_LOGS)
	@echo "test: $(words $(TEST_STAGES)) stages, logs in $(TEST_LOGS), load average $$(cut -d ' ' -f 1-3 /proc/loadavg)"
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(TEST_JOBS) -Oline $(TEST_STAGES:%=test-stage-%); \
	echo "test: tally, load average $$(cut -d ' ' -f 1-3 /proc/loadavg)"; \
	passed=0; failed=0; \
	for stage in $(TEST_FLOW) $(TEST_STAGES); do \
	  if [ -f $(TEST_LOGS)/$$stage.result ]; then read result seconds < $(TEST_LOGS)/$$stage.result; \
	  else case " $(TEST_FLOW) " in *" $$stage "*) continue;; esac; result=FAILED; seconds=-; fi; \
	  printf 'test: %-24s %-7s %6s s\n' $$stage $$result $$seconds; \
	  if [ $$result = passed ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "test: $$passed passed, $$failed failed in $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0

.PHONY: test $(addprefix test-stage-,$(TEST_FLOW) $(TEST_STAGES))
