# Scan shift simulation through every chain

SCAN_BUILD := $(BUILD)/scan
SCAN_SLICE_NETLIST ?= $(BUILD)/dcc_slice/views/dcc_slice.v
SCAN_TOP_NETLIST ?= $(BUILD)/phobos_dcc/results/6_final.v
SCAN_KIT ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_ARGS ?=
SCAN_SHIFT = python3 $(ROOT)/scripts/scan_shift.py --kit $(SCAN_KIT) $(SCAN_ARGS)

scan-shift: scan-shift-slice scan-shift-top

# The slice alone
scan-shift-slice:
	$(SCAN_SHIFT) --level dcc_slice --slice-netlist $(SCAN_SLICE_NETLIST) --out $(SCAN_BUILD)/dcc_slice

# The top with the slice netlist in all four places
scan-shift-top:
	$(SCAN_SHIFT) --level phobos_dcc --slice-netlist $(SCAN_SLICE_NETLIST) --top-netlist $(SCAN_TOP_NETLIST) \
	  --out $(SCAN_BUILD)/phobos_dcc

# The shift must fail on a scan flop whose SE is tied low, which only the
# simulation can see, and on a cut chain, which the trace finds.
SCAN_SELFTEST := $(SCAN_BUILD)/selftest

scan-shift-selftest:
	@mkdir -p $(SCAN_SELFTEST)
	@echo "scan: self-test on $(SCAN_SLICE_NETLIST) with one SE tied low and one SI cut"
	@sed "0,/\.SE(scan_en)/s//.SE(1'b0)/" $(SCAN_SLICE_NETLIST) > $(SCAN_SELFTEST)/enable_low.v
	@sed "0,/\.SI([^)]*)/s//.SI(scan_cut)/" $(SCAN_SLICE_NETLIST) > $(SCAN_SELFTEST)/cut.v
	@! cmp -s $(SCAN_SLICE_NETLIST) $(SCAN_SELFTEST)/enable_low.v && ! cmp -s $(SCAN_SLICE_NETLIST) $(SCAN_SELFTEST)/cut.v \
	  || { echo "scan: self-test could not alter the netlist"; exit 1; }
	@$(SCAN_SHIFT) --level dcc_slice --slice-netlist $(SCAN_SELFTEST)/enable_low.v --out $(SCAN_SELFTEST)/enable_low \
	  > $(SCAN_SELFTEST)/enable_low.log 2>&1; \
	  test $$? -ne 0 && grep -q -E '^scan: [0-9]+ .* FAIL$$' $(SCAN_SELFTEST)/enable_low.log \
	  || { echo "scan: the shift passed a flop with SE low, see $(SCAN_SELFTEST)/enable_low.log"; exit 1; }
	@grep -E '^scan: [0-9]+ .* FAIL$$|first wrong stage' $(SCAN_SELFTEST)/enable_low.log
	@$(SCAN_SHIFT) --level dcc_slice --slice-netlist $(SCAN_SELFTEST)/cut.v --out $(SCAN_SELFTEST)/cut \
	  > $(SCAN_SELFTEST)/cut.log 2>&1; \
	  test $$? -ne 0 && grep -q 'FAIL .*breaks after' $(SCAN_SELFTEST)/cut.log \
	  || { echo "scan: the shift passed a cut chain, see $(SCAN_SELFTEST)/cut.log"; exit 1; }
	@grep 'FAIL' $(SCAN_SELFTEST)/cut.log
	@echo "scan: self-test passed"

.PHONY: scan-shift scan-shift-slice scan-shift-top scan-shift-selftest
