# Hand-off views

include mk/common.mk
handoff_goal := $(.DEFAULT_GOAL)

HANDOFF_DIR ?= build/handoff
HANDOFF_TOP := build/gsu
HANDOFF_SLICE := build/gsu_slice
HANDOFF_CORNERS := SS TT FF
HANDOFF_VIEWS_SCRIPT := flow/handoff/top_views.tcl

# Copied views, as FILE=SOURCE
HANDOFF_COPIES := \
  gds/gsu_slice.gds=$(HANDOFF_SLICE)/final.gds \
  lef/gsu_slice.lef=$(HANDOFF_SLICE)/abstract/gsu_slice.lef \
  $(foreach corner,$(HANDOFF_CORNERS),lib/gsu_slice_$(corner).lib=$(HANDOFF_SLICE)/abstract/gsu_slice_$(corner).lib) \
  netlist/gsu.v=$(HANDOFF_TOP)/final.v \
  netlist/gsu_slice.v=$(HANDOFF_SLICE)/final.v \
  spef/gsu.spef=$(HANDOFF_TOP)/final.spef \
  spef/gsu_slice.spef=$(HANDOFF_SLICE)/final.spef \
  $(foreach sdc,gsu_func gsu_shift gsu_slice_func gsu_slice_shift,sdc/$(sdc).sdc=constraints/$(sdc).sdc)
handoff_file = $(HANDOFF_DIR)/$(word 1,$(subst =, ,$(1)))
handoff_source = $(word 2,$(subst =, ,$(1)))

# The top's GDS is copied once its merge is checked
HANDOFF_CHECKED := gds/gsu.gds=$(HANDOFF_TOP)/final.gds

# Written views, as FILE=SOURCE,SCRIPT
HANDOFF_WRITTEN := \
  lef/gsu.lef=$(HANDOFF_TOP)/final.odb,$(HANDOFF_VIEWS_SCRIPT) \
  $(foreach corner,$(HANDOFF_CORNERS),lib/gsu_$(corner).lib=$(HANDOFF_TOP)/final.odb,$(HANDOFF_VIEWS_SCRIPT))

# Copy each view that does not need a tool
define handoff_copy
$(call handoff_file,$(1)): $(call handoff_source,$(1))
	@mkdir -p $$(dir $$@)
	cp $$< $$@
endef
$(foreach entry,$(HANDOFF_COPIES),$(eval $(call handoff_copy,$(entry))))

# Check that the top's GDS holds the slice layout in all eight places, then copy it
$(HANDOFF_DIR)/gds/gsu.gds: $(HANDOFF_TOP)/final.gds scripts/check_merged_gds.py
	@mkdir -p $(dir $@)
	klayout -b -r scripts/check_merged_gds.py -rd gds=$< -rd top=gsu -rd block=gsu_slice -rd copies=8
	cp $< $@

# Write the top's timing view of each corner in a session of its own, and its abstract
# with the slow corner. The view's SDC is the functional one without its driving cells.
$(HANDOFF_DIR)/lib/gsu_%.lib: $(HANDOFF_TOP)/final.odb $(HANDOFF_TOP)/final.spef $(HANDOFF_VIEWS_SCRIPT) constraints/gsu_func.sdc \
  $(HANDOFF_SLICE)/abstract/gsu_slice.lef $(HANDOFF_SLICE)/abstract/gsu_slice_%.lib
	@mkdir -p $(HANDOFF_DIR)/lib $(HANDOFF_DIR)/lef $(HANDOFF_DIR)/logs
	$(call run_logged,$(HANDOFF_DIR)/logs/top_views_$*.log,env DESIGN=gsu BUILD_DIR=$(abspath $(HANDOFF_DIR)/logs) \
	  TOP_DIR=$(HANDOFF_TOP) MACROS= VT_LIST="LVT RVT SLVT" EXTRA_LEFS=$(abspath $(HANDOFF_SLICE)/abstract/gsu_slice.lef) \
	  EXTRA_LIBS=$(abspath $(HANDOFF_SLICE)/abstract)/gsu_slice_%CORNER%.lib SDC_FILE=$(abspath constraints/gsu_func.sdc) \
	  VIEW_CORNER=$* VIEW_STAGE=final VIEW_LIB=$@ VIEW_LEF=$(HANDOFF_DIR)/lef/gsu.lef \
	  VIEW_SDC=$(HANDOFF_DIR)/logs/gsu_view_$*.sdc $(OPENROAD) $(HANDOFF_VIEWS_SCRIPT))

$(HANDOFF_DIR)/lef/gsu.lef: $(HANDOFF_DIR)/lib/gsu_SS.lib

.PHONY: handoff

# Collect every view and list it with its source
HANDOFF_ENTRIES := $(HANDOFF_COPIES) $(HANDOFF_CHECKED) $(HANDOFF_WRITTEN)

handoff: $(foreach entry,$(HANDOFF_ENTRIES),$(call handoff_file,$(entry)))
	$(PYTHON) scripts/handoff_manifest.py --dir $(HANDOFF_DIR) $(HANDOFF_ENTRIES)

.DEFAULT_GOAL := $(handoff_goal)
