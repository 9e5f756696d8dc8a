# Hand-off views of both levels

VIEWS_DIR ?= $(BUILD)/views
VIEWS_WORK ?= $(VIEWS_DIR)_work
VIEWS_SLICE := $(VIEWS_DIR)/dcc_slice
VIEWS_TOP := $(VIEWS_DIR)/phobos_dcc

# The views follow the flow's final stages. VIEWS_RUN_FLOW=0 takes the final
# databases as they stand, for a build that another run owns.
VIEWS_RUN_FLOW ?= 1
ifeq ($(VIEWS_RUN_FLOW),1)
VIEWS_SLICE_FLOW := flow-slice-views
VIEWS_TOP_FLOW := flow-top-final
endif

# Modes and their constraint files as the sign-off configuration names them,
# one word "mode=file,file" for each mode
views_modes = $(shell python3 -c 'import sys, tomllib; \
  [print(mode["name"] + "=" + ",".join(mode["sdc"])) for mode in tomllib.load(open(sys.argv[1], "rb"))["mode"]]' \
  $(ROOT)/signoff/$(1).toml)
views_mode_names = $(foreach entry,$(call views_modes,$(1)),$(firstword $(subst =, ,$(entry))))
views_mode_files = $(addprefix $(ROOT)/,$(sort $(foreach entry,$(call views_modes,$(1)),\
  $(subst $(comma), ,$(word 2,$(subst =, ,$(entry)))))))
comma := ,

# A stage runs again only when the hash of its inputs' contents and of its
# command differs from that of its last good run, or a file it writes is
# missing. Each stage lists what it wrote for the manifest.
# $(1) stage, $(2) input files, $(3) files written, relative to VIEWS_DIR
define view_stage
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	@{ sha256sum $(2) | sed 's| $(BUILD)/| |; s| $(ROOT)/| |'; \
	  echo '$(VIEWS_$(1)_RUN)' | sed 's|$(BUILD)/||g; s|$(ROOT)/||g'; } | sha256sum > $(VIEWS_WORK)/$(1).want
	@if cmp -s $(VIEWS_WORK)/$(1).want $(VIEWS_WORK)/$(1).done && (cd $(VIEWS_DIR) && ls $(3)) > /dev/null 2>&1; then \
	  echo "views: $(1) is up to date"; \
	else \
	  echo "views: $(1) starts"; rm -f $(VIEWS_WORK)/$(1).done; \
	  $(VIEWS_$(1)_RUN) && printf '%s\n' $(3) > $(VIEWS_WORK)/$(1).files && \
	  cp $(VIEWS_WORK)/$(1).want $(VIEWS_WORK)/$(1).done; \
	fi
endef

# Write each mode's constraints of a level from its final database
# $(1) level, $(2) database, $(3) parasitics, $(4) slow and $(5) fast Liberty
# of the blocks inside, $(6) output folder
views_sdc_run = for entry in $(call views_modes,$(1)); do \
  mode=$${entry%%=*}; files=; \
  for file in $$(echo $${entry\#*=} | tr , " "); do files="$$files $(ROOT)/$$file"; done; \
  log=$(VIEWS_WORK)/$(1)_$$mode.log; \
  echo "views: $(1) $$mode constraints, log $$log"; \
  SIGNOFF_MODE=$$mode VIEW_ODB=$(2) VIEW_SPEF=$(3) VIEW_LIBS_SLOW="$(strip $(4))" VIEW_LIBS_FAST="$(strip $(5))" \
    VIEW_CONSTRAINTS="$$files" VIEW_SDC=$(6)/$(1)_$$mode.sdc FLOW_HOME=$(FLOW_HOME) \
    openroad -no_init -no_splash -threads 2 -exit $(ROOT)/scripts/write_mode_sdc.tcl > $$log 2>&1 \
    || { tail -5 $$log; exit 1; }; \
  grep "^views:" $$log; \
  done
VIEWS_SDC_INPUTS := $(ROOT)/scripts/write_mode_sdc.tcl /opt/signoff/sdc.tcl

# Slice: layout, timing models, netlist and parasitics from the slice flow's
# views, constraints from its final database

VIEWS_FROM_SLICE := $(BUILD)/dcc_slice/views
VIEWS_SLICE_CORNERS := ss tt ff

VIEWS_slice-layout_RUN = mkdir -p $(VIEWS_SLICE) && \
  cp $(VIEWS_FROM_SLICE)/dcc_slice.gds $(VIEWS_FROM_SLICE)/dcc_slice.lef $(VIEWS_SLICE)/
VIEWS_slice-timing_RUN = mkdir -p $(VIEWS_SLICE) && \
  cp $(foreach corner,$(VIEWS_SLICE_CORNERS),$(VIEWS_FROM_SLICE)/dcc_slice_$(corner).lib \
  $(VIEWS_FROM_SLICE)/dcc_slice_$(corner)_insertion.txt) $(VIEWS_SLICE)/
VIEWS_slice-netlist_RUN = mkdir -p $(VIEWS_SLICE) && \
  cp $(VIEWS_FROM_SLICE)/dcc_slice.v $(VIEWS_FROM_SLICE)/dcc_slice.spef $(VIEWS_SLICE)/
VIEWS_slice-sdc_RUN = mkdir -p $(VIEWS_SLICE) && \
  $(call views_sdc_run,dcc_slice,$(SLICE_ECO_RESULTS)/6_final.odb,$(VIEWS_FROM_SLICE)/dcc_slice.spef,,,$(VIEWS_SLICE))

views-slice: $(VIEWS_SLICE_FLOW)
	$(call view_stage,slice-layout,$(VIEWS_FROM_SLICE)/dcc_slice.gds $(VIEWS_FROM_SLICE)/dcc_slice.lef,\
  dcc_slice/dcc_slice.gds dcc_slice/dcc_slice.lef)
	$(call view_stage,slice-timing,$(foreach corner,$(VIEWS_SLICE_CORNERS),$(VIEWS_FROM_SLICE)/dcc_slice_$(corner).lib \
  $(VIEWS_FROM_SLICE)/dcc_slice_$(corner)_insertion.txt),\
  $(foreach corner,$(VIEWS_SLICE_CORNERS),dcc_slice/dcc_slice_$(corner).lib dcc_slice/dcc_slice_$(corner)_insertion.txt))
	$(call view_stage,slice-netlist,$(VIEWS_FROM_SLICE)/dcc_slice.v $(VIEWS_FROM_SLICE)/dcc_slice.spef,\
  dcc_slice/dcc_slice.v dcc_slice/dcc_slice.spef)
	$(call view_stage,slice-sdc,$(SLICE_ECO_RESULTS)/6_final.odb $(VIEWS_FROM_SLICE)/dcc_slice.spef \
  $(ROOT)/signoff/dcc_slice.toml $(call views_mode_files,dcc_slice) $(VIEWS_SDC_INPUTS),\
  $(foreach mode,$(call views_mode_names,dcc_slice),dcc_slice/dcc_slice_$(mode).sdc))

# Top: the assembled GDS, once it is seen to hold the slice's GDS in all four
# places, netlist and parasitics from the final stage, constraints from its
# final database with the slice's timing models

VIEWS_FROM_TOP := $(BUILD)/phobos_dcc/results

VIEWS_top-gds_RUN = mkdir -p $(VIEWS_TOP) && \
  $${PYTHON_EXE:-python3} $(ROOT)/scripts/check_assembly.py $(VIEWS_FROM_TOP)/6_final.gds \
    $(VIEWS_FROM_SLICE)/dcc_slice.gds && \
  cp $(VIEWS_FROM_TOP)/6_final.gds $(VIEWS_TOP)/phobos_dcc.gds
VIEWS_top-netlist_RUN = mkdir -p $(VIEWS_TOP) && \
  cp $(VIEWS_FROM_TOP)/6_final.v $(VIEWS_TOP)/phobos_dcc.v && \
  cp $(VIEWS_FROM_TOP)/6_final.spef $(VIEWS_TOP)/phobos_dcc.spef
VIEWS_top-sdc_RUN = mkdir -p $(VIEWS_TOP) && \
  $(call views_sdc_run,phobos_dcc,$(VIEWS_FROM_TOP)/6_final.odb,$(VIEWS_FROM_TOP)/6_final.spef,\
  $(VIEWS_FROM_SLICE)/dcc_slice_ss.lib,$(VIEWS_FROM_SLICE)/dcc_slice_ff.lib,$(VIEWS_TOP))

views-top: $(VIEWS_TOP_FLOW)
	$(call view_stage,top-gds,$(VIEWS_FROM_TOP)/6_final.gds $(VIEWS_FROM_SLICE)/dcc_slice.gds \
  $(ROOT)/scripts/check_assembly.py,phobos_dcc/phobos_dcc.gds)
	$(call view_stage,top-netlist,$(VIEWS_FROM_TOP)/6_final.v $(VIEWS_FROM_TOP)/6_final.spef,\
  phobos_dcc/phobos_dcc.v phobos_dcc/phobos_dcc.spef)
	$(call view_stage,top-sdc,$(VIEWS_FROM_TOP)/6_final.odb $(VIEWS_FROM_TOP)/6_final.spef \
  $(VIEWS_FROM_SLICE)/dcc_slice_ss.lib $(VIEWS_FROM_SLICE)/dcc_slice_ff.lib \
  $(ROOT)/signoff/phobos_dcc.toml $(call views_mode_files,phobos_dcc) $(VIEWS_SDC_INPUTS),\
  $(foreach mode,$(call views_mode_names,phobos_dcc),phobos_dcc/phobos_dcc_$(mode).sdc))

# Manifest: the commit, then each file with the stage that wrote it, its
# size and its hash
VIEWS_STAGES := slice-layout slice-timing slice-netlist slice-sdc top-gds top-netlist top-sdc

views: views-slice views-top
	@commit=$$(git -C $(ROOT) rev-parse HEAD); \
	if [ -n "$$(git -C $(ROOT) status --porcelain)" ]; then state=dirty; else state=clean; fi; \
	{ echo "commit $$commit $$state"; \
	  for stage in $(VIEWS_STAGES); do \
	    for file in $$(cat $(VIEWS_WORK)/$$stage.files); do \
	      echo "$$file $$stage $$(stat -c %s $(VIEWS_DIR)/$$file) $$(sha256sum < $(VIEWS_DIR)/$$file | cut -d' ' -f1)"; \
	    done; \
	  done; } > $(VIEWS_WORK)/MANIFEST && mv $(VIEWS_WORK)/MANIFEST $(VIEWS_DIR)/MANIFEST
	@echo "views: wrote $(VIEWS_DIR)/MANIFEST, $$(($$(wc -l < $(VIEWS_DIR)/MANIFEST) - 1)) files, commit $$(head -1 $(VIEWS_DIR)/MANIFEST | cut -d' ' -f2-)"

.PHONY: views views-slice views-top
