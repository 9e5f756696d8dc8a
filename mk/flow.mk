# Slice flow: synthesis to detailed placement through ORFS

FLOW_HOME ?= /opt/orfs/flow
SLICE_BUILD := $(BUILD)/dcc_slice
SLICE_STAMPS := $(SLICE_BUILD)/stamps
SLICE_RESULTS := $(SLICE_BUILD)/results
SLICE_REPORTS := $(SLICE_BUILD)/reports
SLICE_LOGS := $(SLICE_BUILD)/logs
SLICE_CORES ?= 8
SLICE_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ROOT)/designs/dcc_slice.json"))["files"]))')
SLICE_RTL ?= $(addprefix $(ROOT)/,$(SLICE_FILES))

# The platform overwrites DONT_USE_CELLS, so it is given here. DFFHQx4 has
# no scan twin.
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*

SLICE_ORFS = cd $(SLICE_BUILD) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/dcc_slice/config.mk PROJECT_ROOT=$(ROOT) \
  WORK_HOME=$(SLICE_BUILD) RESULTS_DIR=$(SLICE_RESULTS) REPORTS_DIR=$(SLICE_REPORTS) \
  LOG_DIR=$(SLICE_LOGS) OBJECTS_DIR=$(SLICE_BUILD)/objects \
  NUM_CORES=$(SLICE_CORES) SLICE_RTL="$(SLICE_RTL)" DONT_USE_CELLS="$(SLICE_DONT_USE)"

SLICE_COMMON := $(ROOT)/flow/dcc_slice/config.mk $(wildcard $(ROOT)/flow/common/*.tcl)
SLICE_SDC := $(ROOT)/flow/dcc_slice/flow.sdc $(ROOT)/constraints/dcc_slice.sdc $(ROOT)/constraints/dcc_slice_scan.sdc

# A stage runs again only when the hash of its inputs' contents, the ORFS
# command line and the stage before it differs from that of its last good run.
# $(1) stage, $(2) input files, $(3) earlier stage or empty, $(4) result
define slice_stage
	@mkdir -p $(SLICE_STAMPS)
	@{ sha256sum $(2) | sed 's| $(ROOT)/| |'; echo '$(SLICE_ORFS)' | sed 's|$(ROOT)/||g'; \
	  $(if $(3),cat $(SLICE_STAMPS)/$(3).done;) } | sha256sum > $(SLICE_STAMPS)/$(1).want
	@if cmp -s $(SLICE_STAMPS)/$(1).want $(SLICE_STAMPS)/$(1).done && test -f $(4); then \
	  echo "flow: dcc_slice $(1) is up to date"; \
	else \
	  echo "flow: dcc_slice $(1) starts"; rm -f $(SLICE_STAMPS)/$(1).done; \
	  $(SLICE_$(1)_RUN) && cp $(SLICE_STAMPS)/$(1).want $(SLICE_STAMPS)/$(1).done; \
	fi
endef

# Synthesis

SLICE_synth_RUN = $(SLICE_ORFS) do-yosys-canonicalize do-yosys do-1_synth && \
  $(SLICE_ORFS) RUN_SCRIPT=$(ROOT)/flow/dcc_slice/report_synth.tcl RUN_LOG_NAME_STEM=1_3_report run

flow-slice-synth:
	$(call slice_stage,synth,$(SLICE_RTL) $(SLICE_SDC) $(SLICE_COMMON) $(ROOT)/flow/dcc_slice/report_synth.tcl,,$(SLICE_RESULTS)/1_synth.odb)

# Floorplan, macros, taps, grid

SLICE_FLOORPLAN_FILES := $(addprefix $(ROOT)/flow/dcc_slice/,floorplan.tcl tapcell.tcl pdn.tcl post_pdn.tcl scan.tcl \
  post_floorplan.tcl check_floorplan.tcl)
SLICE_floorplan_RUN = $(SLICE_ORFS) do-floorplan

flow-slice-floorplan: flow-slice-synth
	$(call slice_stage,floorplan,$(SLICE_FLOORPLAN_FILES) $(SLICE_COMMON),synth,$(SLICE_RESULTS)/2_floorplan.odb)
	@echo "flow: dcc_slice floorplan checks"
	@$(SLICE_ORFS) RUN_SCRIPT=$(ROOT)/flow/dcc_slice/check_floorplan.tcl RUN_LOG_NAME_STEM=2_5_check run

# Global placement, pins, scan chains

SLICE_PLACE_FILES := $(addprefix $(ROOT)/flow/dcc_slice/,pins.tcl scan.tcl post_global_place_skip_io.tcl check_place.tcl)
SLICE_place_RUN = $(SLICE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

flow-slice-place: flow-slice-floorplan
	$(call slice_stage,place,$(SLICE_PLACE_FILES) $(SLICE_COMMON),floorplan,$(SLICE_RESULTS)/3_3_place_gp.odb)
	@echo "flow: dcc_slice placement checks"
	@$(SLICE_ORFS) RUN_SCRIPT=$(ROOT)/flow/dcc_slice/check_place.tcl RUN_LOG_NAME_STEM=3_6_check run

# Repair, detailed placement and timing

SLICE_DPLACE_FILES := $(addprefix $(ROOT)/flow/dcc_slice/,report_timing.tcl check_dplace.tcl)
SLICE_dplace_RUN = $(SLICE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc && \
  $(SLICE_ORFS) RUN_SCRIPT=$(ROOT)/flow/dcc_slice/report_timing.tcl RUN_LOG_NAME_STEM=3_7_timing run

flow-slice-dplace: flow-slice-place
	$(call slice_stage,dplace,$(SLICE_DPLACE_FILES) $(SLICE_COMMON),place,$(SLICE_RESULTS)/3_place.odb)
	@echo "flow: dcc_slice detailed placement checks"
	@$(SLICE_ORFS) RUN_SCRIPT=$(ROOT)/flow/dcc_slice/check_dplace.tcl RUN_LOG_NAME_STEM=3_9_check run
	@cat $(SLICE_REPORTS)/3_timing.txt

.PHONY: flow-slice-synth flow-slice-floorplan flow-slice-place flow-slice-dplace

# Layout picture of the placed slice
flow-slice-image:
	@echo "flow: dcc_slice layout picture"
	@cd $(SLICE_BUILD) && LAYOUT_ODB=$(SLICE_RESULTS)/3_place.odb LAYOUT_BOXES=$(SLICE_REPORTS)/3_place_boxes.txt \
	  PROJECT_ROOT=$(ROOT) openroad -no_init -exit $(ROOT)/flow/common/layout_boxes.tcl > $(SLICE_LOGS)/3_8_boxes.log
	@$${PYTHON_EXE:-python3} $(ROOT)/flow/common/layout_image.py $(SLICE_REPORTS)/3_place_boxes.txt $(SLICE_REPORTS)/3_place.png

.PHONY: flow-slice-image
