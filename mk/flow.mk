# Slice flow: synthesis to detailed placement through ORFS

FLOW_HOME ?= /opt/orfs/flow
SLICE_BUILD := $(BUILD)/dcc_slice
SLICE_STAMPS := $(SLICE_BUILD)/stamps
SLICE_RESULTS := $(SLICE_BUILD)/results
SLICE_REPORTS := $(SLICE_BUILD)/reports
SLICE_LOGS := $(SLICE_BUILD)/logs
# Thread count, pinned so that runs repeat exactly; 11 leaves four cores to
# a top run beside it.
SLICE_CORES ?= 11
SLICE_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ROOT)/designs/dcc_slice.json"))["files"]))')
SLICE_RTL ?= $(addprefix $(ROOT)/,$(SLICE_FILES))

SLICE_DONT_USE = $(DONT_USE_FRONT)

SLICE_ORFS = cd $(SLICE_BUILD) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/dcc_slice/config.mk PROJECT_ROOT=$(ROOT) \
  WORK_HOME=$(SLICE_BUILD) RESULTS_DIR=$(SLICE_RESULTS) REPORTS_DIR=$(SLICE_REPORTS) \
  LOG_DIR=$(SLICE_LOGS) OBJECTS_DIR=$(SLICE_BUILD)/objects \
  NUM_CORES=$(SLICE_CORES) SLICE_RTL="$(SLICE_RTL)" DONT_USE_CELLS="$(SLICE_DONT_USE)"

SLICE_COMMON := $(ROOT)/flow/dcc_slice/config.mk $(addprefix $(ROOT)/flow/common/,checks.tcl connect_supplies.tcl \
  layout_boxes.tcl parasitics.tcl util.tcl)
SLICE_SDC := $(ROOT)/flow/dcc_slice/flow.sdc $(ROOT)/constraints/dcc_slice.sdc $(ROOT)/constraints/dcc_slice_scan.sdc

# A stage runs again only when the hash of its inputs' contents, the ORFS
# command lines and the stage before it differs from that of its last good run.
SLICE_BACK_STAGES := cts grt route eco final views
# $(1) stage, $(2) input files, $(3) earlier stage or empty, $(4) result
define slice_stage
	@mkdir -p $(SLICE_STAMPS)
	@{ sha256sum $(2) | sed 's| $(ROOT)/| |'; echo '$(SLICE_ORFS)' | sed 's|$(ROOT)/||g'; \
	  $(if $(filter $(SLICE_BACK_STAGES),$(1)),echo '$(SLICE_BACK_ORFS)' | sed 's|$(ROOT)/||g';) \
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
	$(call slice_stage,synth,$(SLICE_RTL) $(SLICE_SDC) $(SLICE_COMMON) $(ROOT)/flow/dcc_slice/report_synth.tcl \
  $(ROOT)/flow/dcc_slice/synth_canonicalize.tcl $(ROOT)/flow/common/synth_no_fsm.tcl,,$(SLICE_RESULTS)/1_synth.odb)

# Floorplan, macros, taps, grid

SLICE_FLOORPLAN_FILES := $(addprefix $(ROOT)/flow/dcc_slice/,floorplan.tcl tapcell.tcl pdn.tcl post_pdn.tcl scan.tcl \
  post_floorplan.tcl check_floorplan.tcl)
SLICE_floorplan_RUN = $(SLICE_ORFS) do-floorplan

flow-slice-floorplan: flow-slice-synth
	$(call slice_stage,floorplan,$(SLICE_FLOORPLAN_FILES) $(SLICE_COMMON),synth,$(SLICE_RESULTS)/2_floorplan.odb)
	@echo "flow: dcc_slice floorplan checks"
	@$(SLICE_ORFS) RUN_SCRIPT=$(ROOT)/flow/dcc_slice/check_floorplan.tcl RUN_LOG_NAME_STEM=2_5_check run

# Global placement, pins, scan chains

SLICE_PLACE_FILES := $(addprefix $(ROOT)/flow/dcc_slice/,pins.tcl scan.tcl post_global_place_skip_io.tcl pre_global_place.tcl \
  post_global_place.tcl check_place.tcl)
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

# Clock tree and timing repair

SLICE_BACK_DONT_USE = $(DONT_USE_BACK)

# From the clock tree on, ORFS reads backend.mk, which adds the later stages'
# settings to config.mk.
SLICE_BACK_ORFS = $(subst DONT_USE_CELLS="$(SLICE_DONT_USE)",DONT_USE_CELLS="$(SLICE_BACK_DONT_USE)",\
  $(subst flow/dcc_slice/config.mk,flow/dcc_slice/backend.mk,$(SLICE_ORFS)))
SLICE_BACK := $(ROOT)/flow/dcc_slice/backend.mk $(SLICE_COMMON)
SLICE_CTS_FILES := $(addprefix $(ROOT)/flow/dcc_slice/,post_cts.tcl trim_clock_gates.tcl report_timing.tcl) \
  $(ROOT)/flow/common/wide_legalise.tcl
SLICE_cts_RUN = $(SLICE_BACK_ORFS) do-4_1_cts do-4_cts && \
  $(SLICE_BACK_ORFS) RUN_SCRIPT=$(ROOT)/flow/dcc_slice/report_timing.tcl RUN_LOG_NAME_STEM=4_2_timing STAGE_ODB=4_cts run

flow-slice-cts: flow-slice-dplace
	$(call slice_stage,cts,$(SLICE_CTS_FILES) $(SLICE_BACK),dplace,$(SLICE_RESULTS)/4_cts.odb)

# Global route with repair, detailed route, fill cells

SLICE_grt_RUN = $(SLICE_BACK_ORFS) do-5_1_grt
SLICE_route_RUN = $(SLICE_BACK_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

flow-slice-grt: flow-slice-cts
	$(call slice_stage,grt,$(SLICE_BACK) $(addprefix $(ROOT)/flow/dcc_slice/,pre_grt.tcl post_global_route.tcl) \
  $(ROOT)/flow/common/repair_slews.tcl $(ROOT)/flow/eco/hold.tcl $(ROOT)/flow/common/wide_legalise.tcl,cts,\
  $(SLICE_RESULTS)/5_1_grt.odb)
	@echo "flow: dcc_slice derates of 5_1_grt.sdc"
	@tclsh $(ROOT)/scripts/check_derates.tcl $(ROOT)/constraints/dcc_slice.sdc $(SLICE_RESULTS)/5_1_grt.sdc

flow-slice-route: flow-slice-grt
	$(call slice_stage,route,$(SLICE_BACK) $(ROOT)/flow/common/via_keepout.tcl,grt,$(SLICE_RESULTS)/5_route.odb)
	@echo "flow: dcc_slice derates of 5_route.sdc"
	@tclsh $(ROOT)/scripts/check_derates.tcl $(ROOT)/constraints/dcc_slice.sdc $(SLICE_RESULTS)/5_route.sdc

# ECO on the routed database: net names, SLVT swaps and the repair of the
# last slew nets. The stages from here on keep their results, reports and
# logs in a folder of their own.

SLICE_ECO := $(SLICE_BUILD)/eco
SLICE_ECO_RESULTS := $(SLICE_ECO)/results
SLICE_ECO_ORFS = $(subst RESULTS_DIR=$(SLICE_RESULTS),RESULTS_DIR=$(SLICE_ECO_RESULTS),\
  $(subst REPORTS_DIR=$(SLICE_REPORTS),REPORTS_DIR=$(SLICE_ECO)/reports,\
  $(subst LOG_DIR=$(SLICE_LOGS),LOG_DIR=$(SLICE_ECO)/logs,$(SLICE_BACK_ORFS))))
SLICE_eco_RUN = mkdir -p $(SLICE_ECO_RESULTS) $(SLICE_ECO)/reports $(SLICE_ECO)/logs && \
  $(SLICE_BACK_ORFS) RUN_SCRIPT=$(ROOT)/flow/dcc_slice/eco_swaps.tcl RUN_LOG_NAME_STEM=5_4_eco_swaps \
    ECO_RESULTS=$(SLICE_ECO_RESULTS) run && \
  $(SLICE_BACK_ORFS) RUN_SCRIPT=$(ROOT)/flow/dcc_slice/eco.tcl RUN_LOG_NAME_STEM=5_5_eco \
    ECO_RESULTS=$(SLICE_ECO_RESULTS) run

flow-slice-eco: flow-slice-route
	$(call slice_stage,eco,$(SLICE_BACK) $(SLICE_SDC) $(addprefix $(ROOT)/flow/,dcc_slice/eco_swaps.tcl \
  dcc_slice/eco.tcl eco/rename_nets.tcl eco/repair.tcl),route,\
  $(SLICE_ECO_RESULTS)/5_route.odb)

# Metal fill, extraction, final report and GDS of the ECO database

SLICE_final_RUN = $(SLICE_ECO_ORFS) do-finish && $(SLICE_ECO_ORFS) do-gds

flow-slice-final: flow-slice-eco
	$(call slice_stage,final,$(SLICE_BACK),eco,$(SLICE_ECO_RESULTS)/6_final.gds)

.PHONY: flow-slice-cts flow-slice-grt flow-slice-route flow-slice-eco flow-slice-final

# Hand-off views: abstract, timing model for each corner, netlist, SPEF, GDS

SLICE_VIEWS := $(SLICE_BUILD)/views
SLICE_VIEW_FILES := $(ROOT)/flow/dcc_slice/write_views.tcl $(ROOT)/flow/common/abstract.tcl $(SLICE_SDC)
SLICE_views_RUN = mkdir -p $(SLICE_VIEWS) && for corner in ss tt ff; do \
  $(SLICE_ECO_ORFS) RUN_SCRIPT=$(ROOT)/flow/dcc_slice/write_views.tcl RUN_LOG_NAME_STEM=7_views_$$corner \
    VIEW_CORNER=$$corner VIEW_DIR=$(SLICE_VIEWS) run || exit 1; done

flow-slice-views: flow-slice-final
	$(call slice_stage,views,$(SLICE_VIEW_FILES) $(SLICE_BACK),final,$(SLICE_VIEWS)/dcc_slice_ff.lib)

.PHONY: flow-slice-views

# Small picture of the routed slice for the README, from the flow's own
# final image
flow-slice-routed-image: flow-slice-final
	@convert $(SLICE_ECO)/reports/final_all.webp.png -resize 640x -colors 128 $(ROOT)/doc/images/dcc_slice_routed.png
	@echo "flow: wrote doc/images/dcc_slice_routed.png"

.PHONY: flow-slice-routed-image
