# Top flow: slice abstract, synthesis, floorplan, placement, clock tree,
# routing and GDS through ORFS

FLOW_HOME ?= /opt/orfs/flow
TOP_BUILD := $(BUILD)/phobos_dcc
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_RESULTS := $(TOP_BUILD)/results
TOP_REPORTS := $(TOP_BUILD)/reports
TOP_LOGS := $(TOP_BUILD)/logs
TOP_VIEWS := $(TOP_BUILD)/views
TOP_SLICE_LEF := $(TOP_VIEWS)/dcc_slice.lef

# The slice's timing views and GDS are read once the slice flow has written
# them. Until then the slice ports are untimed and no GDS can be written.
# The GDS is the hand-off copy, which follows the slice's ECO stage.
TOP_SLICE_RESULTS := $(BUILD)/dcc_slice/results
TOP_SLICE_VIEWS := $(BUILD)/dcc_slice/views
TOP_SLICE_SLOW_LIB := $(wildcard $(TOP_SLICE_VIEWS)/dcc_slice_ss.lib)
TOP_SLICE_FAST_LIB := $(wildcard $(TOP_SLICE_VIEWS)/dcc_slice_ff.lib)
TOP_SLICE_GDS := $(TOP_SLICE_VIEWS)/dcc_slice.gds
TOP_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ROOT)/designs/phobos_dcc.json"))["files"]))')
TOP_RTL ?= $(addprefix $(ROOT)/,$(TOP_FILES))

TOP_DONT_USE = $(DONT_USE_FRONT)

# Thread count, pinned so that runs repeat exactly
TOP_CORES ?= 8

TOP_ORFS = cd $(TOP_BUILD) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/phobos_dcc/config.mk PROJECT_ROOT=$(ROOT) \
  WORK_HOME=$(TOP_BUILD) RESULTS_DIR=$(TOP_RESULTS) REPORTS_DIR=$(TOP_REPORTS) \
  LOG_DIR=$(TOP_LOGS) OBJECTS_DIR=$(TOP_BUILD)/objects \
  NUM_CORES=$(TOP_CORES) TOP_RTL="$(TOP_RTL)" SLICE_LEF=$(TOP_SLICE_LEF) DONT_USE_CELLS="$(TOP_DONT_USE)" \
  SLICE_SLOW_LIB=$(TOP_SLICE_SLOW_LIB) SLICE_FAST_LIB=$(TOP_SLICE_FAST_LIB)

TOP_COMMON := $(ROOT)/flow/phobos_dcc/config.mk $(wildcard $(ROOT)/flow/common/*.tcl)
TOP_SDC := $(ROOT)/flow/phobos_dcc/flow.sdc $(ROOT)/constraints/phobos_dcc.sdc $(ROOT)/constraints/phobos_dcc_scan.sdc

# A stage runs again only when the hash of its inputs' contents, the ORFS
# command lines and the stage before it differs from that of its last good run.
TOP_BACK_STAGES := cts grt route eco final
# $(1) stage, $(2) input files, $(3) earlier stage or empty, $(4) result
define top_stage
	@mkdir -p $(TOP_STAMPS)
	@{ sha256sum $(2) | sed 's| $(ROOT)/| |'; echo '$(TOP_ORFS)' | sed 's|$(ROOT)/||g'; \
	  $(if $(filter $(TOP_BACK_STAGES),$(1)),echo '$(TOP_BACK_ORFS)' | sed 's|$(ROOT)/||g';) \
	  $(if $(3),cat $(TOP_STAMPS)/$(3).done;) } | sha256sum > $(TOP_STAMPS)/$(1).want
	@if cmp -s $(TOP_STAMPS)/$(1).want $(TOP_STAMPS)/$(1).done && test -f $(4); then \
	  echo "flow: phobos_dcc $(1) is up to date"; \
	else \
	  echo "flow: phobos_dcc $(1) starts"; rm -f $(TOP_STAMPS)/$(1).done; \
	  $(TOP_$(1)_RUN) && cp $(TOP_STAMPS)/$(1).want $(TOP_STAMPS)/$(1).done; \
	fi
endef

# Slice abstract

# The slice flow's own abstract of the routed slice is taken when it exists.
# Until then an early abstract comes from the slice's furthest stage of its
# current synthesis. Run it while the slice flow is not writing that stage.
TOP_SLICE_VIEW_LEF := $(wildcard $(TOP_SLICE_VIEWS)/dcc_slice.lef)
TOP_SLICE_ODB = $(shell cd $(TOP_SLICE_RESULTS) 2>/dev/null && \
  for stage in 3_place 3_5_place_dp 3_4_place_resized 3_3_place_gp 3_2_place_iop 2_floorplan; do \
    if test $$stage.odb -nt 1_synth.odb; then echo $(TOP_SLICE_RESULTS)/$$stage.odb; break; fi; done)

ifneq ($(TOP_SLICE_VIEW_LEF),)
TOP_abstract_RUN = mkdir -p $(TOP_VIEWS) && cp $(TOP_SLICE_VIEW_LEF) $(TOP_SLICE_LEF)

flow-top-abstract:
	@echo "flow: slice abstract $(TOP_SLICE_VIEW_LEF)"
	$(call top_stage,abstract,$(TOP_SLICE_VIEW_LEF),,$(TOP_SLICE_LEF))
else
TOP_abstract_RUN = mkdir -p $(TOP_VIEWS) $(TOP_LOGS) && \
  PROJECT_ROOT=$(ROOT) SLICE_ODB=$(TOP_SLICE_ODB) ABSTRACT_LEF=$(TOP_SLICE_LEF) \
  openroad -exit -no_splash -threads 4 -log $(TOP_LOGS)/0_abstract.log $(ROOT)/flow/phobos_dcc/slice_abstract.tcl

flow-top-abstract:
	@test -n "$(TOP_SLICE_ODB)" || { echo "flow: no slice database newer than its synthesis in $(TOP_SLICE_RESULTS)"; exit 1; }
	@echo "flow: slice abstract from $(TOP_SLICE_ODB)"
	$(call top_stage,abstract,$(TOP_SLICE_ODB) $(ROOT)/flow/phobos_dcc/slice_abstract.tcl $(ROOT)/flow/common/abstract.tcl $(ROOT)/flow/dcc_slice/pins.tcl \
	  $(ROOT)/flow/common/util.tcl,,$(TOP_SLICE_LEF))
endif

# Synthesis

# The slice views are inputs from here on, so that a new timing view runs
# the repair of the wires to the slice pins again.

TOP_synth_RUN = $(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth && \
  $(TOP_ORFS) RUN_SCRIPT=$(ROOT)/flow/phobos_dcc/report_synth.tcl RUN_LOG_NAME_STEM=1_3_report run

flow-top-synth: flow-top-abstract
	$(call top_stage,synth,$(TOP_RTL) $(TOP_SDC) $(TOP_COMMON) $(TOP_SLICE_LEF) $(TOP_SLICE_SLOW_LIB) $(TOP_SLICE_FAST_LIB) \
  $(addprefix $(ROOT)/flow/phobos_dcc/,synth_canonicalize.tcl report_synth.tcl) $(ROOT)/flow/common/synth_no_fsm.tcl,abstract,$(TOP_RESULTS)/1_synth.odb)

# Floorplan, macros, taps, grid

TOP_FLOORPLAN_FILES := $(addprefix $(ROOT)/flow/phobos_dcc/,floorplan.tcl tapcell.tcl pdn.tcl \
  post_floorplan.tcl check_floorplan.tcl) $(ROOT)/flow/dcc_slice/scan.tcl
TOP_floorplan_RUN = $(TOP_ORFS) do-floorplan

flow-top-floorplan: flow-top-synth
	$(call top_stage,floorplan,$(TOP_FLOORPLAN_FILES) $(TOP_COMMON),synth,$(TOP_RESULTS)/2_floorplan.odb)
	@echo "flow: phobos_dcc floorplan checks"
	@$(TOP_ORFS) RUN_SCRIPT=$(ROOT)/flow/phobos_dcc/check_floorplan.tcl RUN_LOG_NAME_STEM=2_5_check run

# Global placement and pins

TOP_PLACE_FILES := $(addprefix $(ROOT)/flow/phobos_dcc/,pins.tcl scan_stitch.tcl post_global_place.tcl check_place.tcl \
  report_stage.tcl) $(ROOT)/flow/dcc_slice/scan.tcl
TOP_place_RUN = $(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp && \
  $(TOP_ORFS) RUN_SCRIPT=$(ROOT)/flow/phobos_dcc/report_stage.tcl RUN_LOG_NAME_STEM=3_7_report run

flow-top-gp: flow-top-floorplan
	$(call top_stage,place,$(TOP_PLACE_FILES) $(TOP_COMMON),floorplan,$(TOP_RESULTS)/3_3_place_gp.odb)

flow-top-place: flow-top-gp
	@echo "flow: phobos_dcc placement checks"
	@$(TOP_ORFS) RUN_SCRIPT=$(ROOT)/flow/phobos_dcc/check_place.tcl RUN_LOG_NAME_STEM=3_6_check run

.PHONY: flow-top-abstract flow-top-synth flow-top-floorplan flow-top-gp flow-top-place

# Global route estimate and layout picture of the placed top, also while the
# placement checks fail

flow-top-groute: flow-top-gp
	$(TOP_ORFS) RUN_SCRIPT=$(ROOT)/flow/phobos_dcc/route_estimate.tcl RUN_LOG_NAME_STEM=3_8_route_estimate run
	@cat $(TOP_REPORTS)/route_estimate.txt

flow-top-image: flow-top-gp
	@cd $(TOP_BUILD) && LAYOUT_ODB=$(TOP_RESULTS)/3_3_place_gp.odb LAYOUT_BOXES=$(TOP_REPORTS)/3_place_boxes.txt \
	  PROJECT_ROOT=$(ROOT) openroad -no_init -exit $(ROOT)/flow/phobos_dcc/layout_boxes.tcl > $(TOP_LOGS)/3_9_boxes.log
	@$${PYTHON_EXE:-python3} $(ROOT)/flow/common/layout_image.py $(TOP_REPORTS)/3_place_boxes.txt $(TOP_REPORTS)/3_place.png
	@cp $(TOP_REPORTS)/3_place.png $(ROOT)/doc/images/phobos_dcc_placed.png

.PHONY: flow-top-groute flow-top-image

# Repair and detailed placement

# These stages follow the global placement without its checks, which fail on
# the untimed slice ports for as long as the slice has no Liberty view.
TOP_dplace_RUN = $(TOP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc && \
  $(TOP_ORFS) RUN_SCRIPT=$(ROOT)/flow/phobos_dcc/report_stage.tcl RUN_LOG_NAME_STEM=3_9_report STAGE_ODB=3_place run

flow-top-dplace: flow-top-gp
	$(call top_stage,dplace,$(ROOT)/flow/phobos_dcc/report_stage.tcl $(TOP_COMMON),place,$(TOP_RESULTS)/3_place.odb)

# Clock tree and timing repair

# From the clock tree on, ORFS reads backend.mk, which adds the later stages'
# settings to config.mk.
TOP_BACK_DONT_USE = $(DONT_USE_BACK)
TOP_BACK_ORFS = $(subst DONT_USE_CELLS="$(TOP_DONT_USE)",DONT_USE_CELLS="$(TOP_BACK_DONT_USE)",\
  $(subst flow/phobos_dcc/config.mk,flow/phobos_dcc/backend.mk,$(TOP_ORFS))) SLICE_GDS=$(TOP_SLICE_GDS)
TOP_BACK := $(ROOT)/flow/phobos_dcc/backend.mk $(ROOT)/flow/phobos_dcc/report_stage.tcl $(TOP_COMMON)
TOP_SLICE_INSERTION := $(wildcard $(TOP_SLICE_VIEWS)/dcc_slice_ss_insertion.txt)
TOP_CTS_FILES := $(addprefix $(ROOT)/flow/phobos_dcc/,pre_cts.tcl post_cts.tcl clock_balance.tcl flow.sdc) $(TOP_SDC) \
  $(TOP_SLICE_INSERTION)
TOP_cts_RUN = $(TOP_BACK_ORFS) do-4_1_cts do-4_cts && \
  $(TOP_BACK_ORFS) RUN_SCRIPT=$(ROOT)/flow/phobos_dcc/report_stage.tcl RUN_LOG_NAME_STEM=4_2_report STAGE_ODB=4_cts run

flow-top-cts: flow-top-dplace
	$(call top_stage,cts,$(TOP_CTS_FILES) $(TOP_BACK),dplace,$(TOP_RESULTS)/4_cts.odb)

# Global route with repair, detailed route, fill cells

TOP_grt_RUN = $(TOP_BACK_ORFS) do-5_1_grt && \
  $(TOP_BACK_ORFS) RUN_SCRIPT=$(ROOT)/flow/phobos_dcc/report_stage.tcl RUN_LOG_NAME_STEM=5_1_report STAGE_ODB=5_1_grt run
# The routed database is kept as 5_route_routed, the ECO stage's input, and
# the ECO writes 5_route, which the final stage reads.
TOP_route_RUN = $(TOP_BACK_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && \
  cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_routed.odb && \
  cp $(TOP_RESULTS)/5_route.sdc $(TOP_RESULTS)/5_route_routed.sdc

flow-top-grt: flow-top-cts
	$(call top_stage,grt,$(addprefix $(ROOT)/flow/phobos_dcc/,pre_grt.tcl post_global_route.tcl clock_balance.tcl) $(TOP_BACK),cts,\
  $(TOP_RESULTS)/5_1_grt.odb)
	@grep -A12 "Final congestion report" $(TOP_LOGS)/5_1_grt.log

flow-top-route: flow-top-grt
	$(call top_stage,route,$(TOP_BACK) $(ROOT)/flow/common/via_keepout.tcl,grt,$(TOP_RESULTS)/5_route_routed.odb)

# ECO on the routed database: threshold voltage swaps for setup, hold and
# slew, chosen on its extraction at both corners in the functional mode.
# A swap keeps every cell's layout, so no wire moves.
TOP_eco_RUN = mkdir -p $(TOP_BUILD)/eco/results && \
  $(TOP_BACK_ORFS) RUN_SCRIPT=$(ROOT)/flow/phobos_dcc/eco_swaps.tcl RUN_LOG_NAME_STEM=5_4_eco_swaps \
    ECO_RESULTS=$(TOP_BUILD)/eco/results run && \
  $(TOP_BACK_ORFS) RUN_SCRIPT=$(ROOT)/flow/phobos_dcc/eco.tcl RUN_LOG_NAME_STEM=5_5_eco run

flow-top-eco: flow-top-route
	$(call top_stage,eco,$(TOP_BACK) $(TOP_SDC) $(addprefix $(ROOT)/flow/,phobos_dcc/eco_swaps.tcl \
  phobos_dcc/eco.tcl eco/rename_nets.tcl eco/repair.tcl),route,$(TOP_RESULTS)/5_route.odb)
	@grep "^eco:" $(TOP_LOGS)/5_4_eco_swaps.log | tail -12

# Metal fill, extraction, final report and GDS with the slices merged

TOP_final_RUN = $(TOP_BACK_ORFS) do-finish && $(TOP_BACK_ORFS) do-gds

flow-top-final: flow-top-eco
	@test -f $(TOP_SLICE_GDS) || { echo "flow: no slice GDS at $(TOP_SLICE_GDS)"; exit 1; }
	$(call top_stage,final,$(ROOT)/flow/phobos_dcc/pre_final_report.tcl $(ROOT)/flow/eco/rename_nets.tcl \
  $(ROOT)/flow/phobos_dcc/final_figures.tcl \
  $(ROOT)/flow/phobos_dcc/bumps.tcl $(TOP_SLICE_GDS) $(TOP_BACK),eco,$(TOP_RESULTS)/6_final.gds)

.PHONY: flow-top-dplace flow-top-cts flow-top-grt flow-top-route flow-top-eco flow-top-final

# Small picture of the routed top for the README, from the flow's own
# final image
flow-top-routed-image: flow-top-final
	@convert $(TOP_REPORTS)/final_all.webp.png -resize 640x -colors 128 $(ROOT)/doc/images/phobos_dcc_routed.png
	@echo "flow: wrote doc/images/phobos_dcc_routed.png"

.PHONY: flow-top-routed-image

# Feed points of the supply bumps for the sign-off configuration, from the
# floorplan's grid
flow-top-bumps: flow-top-floorplan
	@$(TOP_BACK_ORFS) RUN_SCRIPT=$(ROOT)/flow/phobos_dcc/bump_sources.tcl RUN_LOG_NAME_STEM=2_6_bumps run

.PHONY: flow-top-bumps

# Timing of one stage in a sign-off mode, for example
# make flow-top-timing TOP_STAGE=5_1_grt TOP_MODE=func
TOP_STAGE ?= 6_final
TOP_MODE ?= func

flow-top-timing:
	@$(TOP_BACK_ORFS) RUN_SCRIPT=$(ROOT)/flow/phobos_dcc/report_mode.tcl RUN_LOG_NAME_STEM=9_timing_$(TOP_MODE) \
	  STAGE_ODB=$(TOP_STAGE) SIGNOFF_MODE=$(TOP_MODE) run

.PHONY: flow-top-timing
