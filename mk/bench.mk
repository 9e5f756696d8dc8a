# Testbench: Verilator runs and the four-state reset check

BENCH_BUILD := $(BUILD)/bench
BENCH_RTL := rtl/dcc_pkg.sv $(filter-out rtl/dcc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MACROS := $(sort $(wildcard macros/*.sv))
BENCH_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_FILES := tb/phobos_dcc_tb_pkg.sv tb/phobos_dcc_tb.sv
BENCH_DESIGN := designs/phobos_dcc.json
BENCH_PROGRAM := $(BENCH_BUILD)/obj/Vphobos_dcc_tb
BENCH_VERILATOR := verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module phobos_dcc_tb

$(BENCH_PROGRAM): $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_FILES)
	@mkdir -p $(BENCH_BUILD)
	@echo "bench: building with Verilator into $(BENCH_BUILD)"
	@$(BENCH_VERILATOR) --Mdir $(BENCH_BUILD)/obj \
	  $(BENCH_CELLS) $(BENCH_MACROS) $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_BUILD)/build.log 2>&1 \
	  || { grep -m 10 '%Error' $(BENCH_BUILD)/build.log; echo "bench: build failed, see $(BENCH_BUILD)/build.log"; exit 1; }

# Read the runs, clock period and time budget from the design description that signoff uses
BENCH_READ := python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); b = d["bench"]; \
  print(d["clocks"][0]["period_ns"], b["seconds"]); [print(",".join(a.lstrip("+") for a in p.split())) for p in b["plusargs"]]'

# Run every case; a run passes only when its last line is BENCH PASS
bench: $(BENCH_PROGRAM) $(BENCH_DESIGN)
	@list=$$($(BENCH_READ) $(BENCH_DESIGN)) && [ $$(echo "$$list" | wc -l) -gt 1 ] \
	  || { echo "bench: no run list in bench.plusargs of $(BENCH_DESIGN)"; exit 1; }; \
	period=$$(echo "$$list" | head -n 1 | cut -d ' ' -f 1); \
	budget=$$(echo "$$list" | head -n 1 | cut -d ' ' -f 2); \
	runs=$$(echo "$$list" | tail -n +2); \
	echo "bench: $$(echo "$$runs" | wc -l) runs from $(BENCH_DESIGN), clk period $$period ns, $$budget s budget"; \
	passed=0; failed=0; total=0; \
	for run in $$runs; do \
	  args=$$(echo $$run | tr ',' '\n' | sed 's/^/+/' | tr '\n' ' '); \
	  log=$(BENCH_BUILD)/$$(echo $$run | tr '=,' '-_').log; \
	  start=$$(date +%s.%N); \
	  timeout 300 $(BENCH_PROGRAM) $$args +period_ns=$$period > $$log 2>&1; code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  total=$$(echo "$$total + $$seconds" | bc); \
	  last=$$(sed '/^- /,$$d' $$log | grep -v '^FIGURE ' | grep -v '^ *$$' | tail -n 1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|%Fatal|Assertion failed' $$log; then \
	    passed=$$((passed + 1)); printf 'PASS  %-28s %6.1f s  %s\n' "$$run" "$$seconds" "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	  else \
	    failed=$$((failed + 1)); printf 'FAIL  %-28s %6.1f s  %s\n' "$$run" "$$seconds" "$$(grep -m 1 -E 'ERROR|BENCH FAIL|%Error' $$log)"; \
	  fi; \
	done; \
	over=$$(echo "$$total > $$budget" | bc); \
	printf 'bench: %.1f s in all, budget %s s%s\n' "$$total" "$$budget" "$$([ $$over -eq 1 ] && echo ', OVER BUDGET')"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$over -eq 0

# Ring node answer probes. They look inside the nodes, which sign-off forbids
# on netlists, so they get a build of their own outside the run list.
BENCH_PROBES_PROGRAM := $(BENCH_BUILD)/obj_probes/Vphobos_dcc_tb

$(BENCH_PROBES_PROGRAM): $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_FILES)
	@mkdir -p $(BENCH_BUILD)
	@echo "bench-probes: building with Verilator and +define+RING_NODE_PROBES into $(BENCH_BUILD)/obj_probes"
	@$(BENCH_VERILATOR) +define+RING_NODE_PROBES --Mdir $(BENCH_BUILD)/obj_probes \
	  $(BENCH_CELLS) $(BENCH_MACROS) $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_BUILD)/build_probes.log 2>&1 \
	  || { grep -m 10 '%Error' $(BENCH_BUILD)/build_probes.log; echo "bench-probes: build failed, see $(BENCH_BUILD)/build_probes.log"; exit 1; }

# Core resets around a ring read's acknowledge; passes only on BENCH PASS
bench-probes: $(BENCH_PROBES_PROGRAM) $(BENCH_DESIGN)
	@period=$$($(BENCH_READ) $(BENCH_DESIGN) | sed -n 1p | cut -d ' ' -f 1) && [ -n "$$period" ] \
	  || { echo "bench-probes: no clock period in $(BENCH_DESIGN)"; exit 1; }; \
	log=$(BENCH_BUILD)/probes_ring_core_reset.log; \
	echo "bench-probes: ring_core_reset, clk period $$period ns, log $$log"; \
	timeout 300 $(BENCH_PROBES_PROGRAM) +test=ring_core_reset +period_ns=$$period > $$log 2>&1; code=$$?; \
	grep -E '^\[[0-9]+\] ring (core reset|node answers): .*(reads met|captured,)' $$log; \
	last=$$(sed '/^- /,$$d' $$log | grep -v '^FIGURE ' | grep -v '^ *$$' | tail -n 1); \
	if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|%Fatal|Assertion failed' $$log; then \
	  echo "PASS  test=ring_core_reset"; \
	else \
	  echo "FAIL  test=ring_core_reset  $$(grep -m 1 -E 'ERROR|BENCH FAIL|%Error' $$log)"; exit 1; \
	fi

# Four-state run in Icarus: no control output is unknown after reset
bench-iverilog: $(BENCH_RTL) $(BENCH_MACROS) tb/phobos_dcc_xcheck_tb.sv
	@mkdir -p $(BENCH_BUILD)
	@echo "bench-iverilog: building with Icarus"
	@iverilog -g2012 -o $(BENCH_BUILD)/xcheck.vvp -s phobos_dcc_xcheck_tb \
	  $(BENCH_CELLS) $(BENCH_MACROS) $(BENCH_RTL) tb/phobos_dcc_xcheck_tb.sv > $(BENCH_BUILD)/xcheck_build.log 2>&1 \
	  || { head -20 $(BENCH_BUILD)/xcheck_build.log; echo "bench-iverilog: build failed"; exit 1; }
	@timeout 600 vvp -n $(BENCH_BUILD)/xcheck.vvp > $(BENCH_BUILD)/xcheck.log 2>&1; \
	  tail -n 5 $(BENCH_BUILD)/xcheck.log; \
	  test "$$(grep -v -e '^ *$$' -e 'finish called' $(BENCH_BUILD)/xcheck.log | tail -n 1)" = "BENCH PASS"

.PHONY: bench bench-probes bench-iverilog
