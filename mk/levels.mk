# Cross-level checks: flat timing, slice budget table, skew across the hierarchy, cell figures

FLOW_HOME ?= /opt/orfs/flow
LEVELS_BUILD := $(BUILD)/levels
LEVELS_TOP_NETLIST ?= $(BUILD)/phobos_dcc/results/6_final.v
LEVELS_SLICE_NETLIST ?= $(BUILD)/dcc_slice/views/dcc_slice.v
LEVELS_TOP_SPEF ?= $(BUILD)/phobos_dcc/results/6_final.spef
LEVELS_SLICE_SPEF ?= $(BUILD)/dcc_slice/views/dcc_slice.spef
LEVELS_SPEF ?= 1
LEVELS_CLOCKS ?= propagated
LEVELS_ODBS ?= $(BUILD)/dcc_slice/eco/results/6_final.odb $(BUILD)/phobos_dcc/results/6_final.odb

LEVELS_ENV = FLOW_HOME=$(FLOW_HOME) LEVELS_OUT=$(LEVELS_BUILD) LEVELS_CLOCKS=$(LEVELS_CLOCKS) \
  LEVELS_TOP_NETLIST=$(LEVELS_TOP_NETLIST) LEVELS_SLICE_NETLIST=$(LEVELS_SLICE_NETLIST) \
  LEVELS_SPEF=$(LEVELS_SPEF) LEVELS_TOP_SPEF=$(LEVELS_TOP_SPEF) LEVELS_SLICE_SPEF=$(LEVELS_SLICE_SPEF)

# One flat session with the shell's checks, mode and corner. Its log keeps the
# tool's own lines, and a failed session counts in failed.
LEVELS_SESSION = log=$(LEVELS_BUILD)/$${checks}_$${mode}_$${corner}.log; \
  echo "levels: sta $$checks, $$mode at $$corner, log $$log"; \
  { SIGNOFF_MODE=$$mode LEVELS_CORNER=$$corner LEVELS_CHECKS=$$checks $(LEVELS_ENV) \
    sta -no_splash -exit -threads 4 $(ROOT)/scripts/flat_timing.tcl; echo $$? > $$log.status; } 2>&1 \
    | tee $$log | grep --line-buffered -v '^Warning 1212'; \
  if [ "$$(cat $$log.status)" = 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi

# Setup and hold in both modes at both corners
flat-timing:
	@mkdir -p $(LEVELS_BUILD)
	@rm -f $(LEVELS_BUILD)/flat_*.txt
	@passed=0; failed=0; checks=timing; \
	for mode in func shift; do for corner in SS FF; do $(LEVELS_SESSION); done; done; \
	echo "levels: flat timing summary"; \
	printf '%-6s %-7s %-6s %12s %14s %12s\n' mode corner check "WNS (ps)" "TNS (ps)" violating; \
	for mode in func shift; do for corner in SS FF; do \
	  grep -s -E '^(setup|hold) ' $(LEVELS_BUILD)/flat_$${mode}_$${corner}.txt | sed "s/^/$$(printf '%-6s %-7s ' $$mode $$corner)/"; \
	done; done; \
	echo "flat-timing: $$passed passed, $$failed failed"; test $$failed -eq 0

# Port-group slack and outside delay of the four slices, setup at SS and hold at FF
budget-table:
	@mkdir -p $(LEVELS_BUILD)
	@rm -f $(LEVELS_BUILD)/budget_SS.tsv $(LEVELS_BUILD)/budget_FF.tsv $(LEVELS_BUILD)/budget_table.*
	@passed=0; failed=0; checks=budget; mode=func; \
	for corner in SS FF; do $(LEVELS_SESSION); done; \
	echo "budget-table: $$passed passed, $$failed failed"; test $$failed -eq 0

# Clock latency at every register and SRAM of both levels
clock-skew:
	@mkdir -p $(LEVELS_BUILD)
	@rm -f $(LEVELS_BUILD)/skew_*.txt
	@passed=0; failed=0; checks=skew; mode=func; \
	for corner in SS FF; do $(LEVELS_SESSION); done; \
	echo "clock-skew: $$passed passed, $$failed failed"; test $$failed -eq 0

# Cell count, SLVT share and utilization of each level
level-figures:
	@mkdir -p $(LEVELS_BUILD)
	@passed=0; failed=0; \
	for odb in $(LEVELS_ODBS); do \
	  name=$$(echo $$odb | sed 's|^$(BUILD)/||; s|/results/|_|; s|\.odb$$||; s|/|_|g'); \
	  log=$(LEVELS_BUILD)/figures_$$name.log; \
	  echo "levels: openroad level_figures.tcl on $$odb"; \
	  LEVEL_ODB=$$odb LEVEL_REPORT=$(LEVELS_BUILD)/figures_$$name.txt \
	    openroad -exit -no_init -no_splash -threads 4 $(ROOT)/scripts/level_figures.tcl > $$log 2>&1; code=$$?; \
	  grep -v -E '^\[(INFO|WARNING) ' $$log | grep -v '^$$'; \
	  if [ $$code -eq 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "level-figures: $$passed passed, $$failed failed"; test $$failed -eq 0

# Spacing at short edges on the final GDS of each level, which the flow's
# deck does not mark (scripts/check_short_edges.py says which rules)
SHORT_EDGES_PYTHON ?= $(or $(PYTHON_EXE),python3)
SHORT_EDGES_SLICE_GDS ?= $(BUILD)/dcc_slice/views/dcc_slice.gds
SHORT_EDGES_TOP_GDS ?= $(BUILD)/phobos_dcc/results/6_final.gds

short-edges:
	@mkdir -p $(LEVELS_BUILD)
	@passed=0; failed=0; \
	for level in "dcc_slice $(SHORT_EDGES_SLICE_GDS) M2 M3" "phobos_dcc $(SHORT_EDGES_TOP_GDS) M2 M3 M8 M9"; do \
	  set -- $$level; name=$$1; gds=$$2; shift 2; \
	  echo "levels: check_short_edges.py on $$gds"; \
	  if $(SHORT_EDGES_PYTHON) $(ROOT)/scripts/check_short_edges.py $$gds $$name $$* \
	    --markers $(LEVELS_BUILD)/short_edges_$$name.txt; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "short-edges: $$passed passed, $$failed failed"; test $$failed -eq 0

.PHONY: flat-timing budget-table clock-skew level-figures short-edges
