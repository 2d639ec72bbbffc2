# Hand-off views

include mk/common.mk
handoff_goal := $(.DEFAULT_GOAL)

HANDOFF_DIR ?= build/handoff
HANDOFF_TOP ?= build/gsu
HANDOFF_SLICE ?= build/gsu_slice

# Sign-off folders, where make signoff writes them
HANDOFF_TOP_SIGNOFF ?= $(HANDOFF_TOP)/signoff-full
HANDOFF_SLICE_SIGNOFF ?= $(HANDOFF_SLICE)/signoff-full

HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_DESIGNS := gsu gsu_slice
HANDOFF_VIEWS_SCRIPT := flow/handoff/views.tcl
HANDOFF_SDC_SCRIPT := flow/handoff/sdc.tcl
HANDOFF_CHECK_SCRIPT := flow/handoff/check_sdc.tcl

# The sources are named by absolute path, so that no flow rule matches them and the
# hand-off never starts a flow stage. Build and sign off both levels first.
handoff_top := $(abspath $(HANDOFF_TOP))
handoff_slice := $(abspath $(HANDOFF_SLICE))
handoff_signoff_gsu := $(abspath $(HANDOFF_TOP_SIGNOFF))
handoff_signoff_gsu_slice := $(abspath $(HANDOFF_SLICE_SIGNOFF))

# Each session runs on one thread, and make -j4 runs four of them
HANDOFF_OPENROAD := openroad -no_init -no_splash -threads 1 -exit
HANDOFF_STA := sta -no_init -no_splash -threads 1 -exit

# Sources of each level
handoff_db_gsu := $(handoff_top)/final.odb
handoff_db_gsu_slice := $(handoff_slice)/final.odb
handoff_spef_gsu := $(handoff_top)/final.spef
handoff_spef_gsu_slice := $(handoff_slice)/final.spef
handoff_netlist_gsu := $(handoff_top)/final.v
handoff_netlist_gsu_slice := $(handoff_slice)/final.v

# Liberty of one corner, in sign-off's order: the cells, the SRAMs and, for the top, the slice
# $(1): corner
handoff_cells = $(foreach vt,RVT LVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# The top's SDC is written against the slice view that its sign-off reads, and its timing
# views and check read the slice's hand-off view of the same mode.
# $(1): mode, $(2): corner
handoff_signoff_slice_gsu = $(handoff_slice)/abstract/gsu_slice_$(2).lib
handoff_signoff_slice_gsu_slice =
handoff_slice_view_gsu = $(HANDOFF_DIR)/lib/gsu_slice_$(1)_$(2).lib
handoff_slice_view_gsu_slice =

HANDOFF_SESSIONS := $(foreach design,$(HANDOFF_DESIGNS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(design):$(mode):$(corner))))
handoff_name = $(subst :,_,$(1))
handoff_design = $(word 1,$(subst :, ,$(1)))
handoff_mode = $(word 2,$(subst :, ,$(1)))
handoff_corner = $(word 3,$(subst :, ,$(1)))
handoff_rules = $(foreach session,$(HANDOFF_SESSIONS),$(eval $(call $(1),$(call handoff_design,$(session)),$(call handoff_mode,$(session)),$(call handoff_corner,$(session)))))

# Copied views, as FILE=SOURCE
HANDOFF_COPIES := \
  gds/gsu_slice.gds=$(handoff_slice)/final.gds \
  lef/gsu_slice.lef=$(handoff_slice)/abstract/gsu_slice.lef \
  netlist/gsu.v=$(handoff_netlist_gsu) \
  netlist/gsu_slice.v=$(handoff_netlist_gsu_slice) \
  spef/gsu.spef=$(handoff_spef_gsu) \
  spef/gsu_slice.spef=$(handoff_spef_gsu_slice)
handoff_file = $(HANDOFF_DIR)/$(word 1,$(subst =, ,$(1)))
handoff_source = $(word 2,$(subst =, ,$(1)))

# The top's GDS is copied once its merge is checked
HANDOFF_CHECKED := gds/gsu.gds=$(handoff_top)/final.gds

# Written views, as FILE=SOURCE,SCRIPT
HANDOFF_WRITTEN := lef/gsu.lef=$(handoff_db_gsu),$(HANDOFF_VIEWS_SCRIPT) \
  $(foreach session,$(HANDOFF_SESSIONS),lib/$(call handoff_name,$(session)).lib=$(handoff_db_$(call handoff_design,$(session))),$(HANDOFF_VIEWS_SCRIPT)) \
  $(foreach session,$(HANDOFF_SESSIONS),sdc/$(call handoff_name,$(session)).sdc=$(handoff_db_$(call handoff_design,$(session))),$(HANDOFF_SDC_SCRIPT))

# Copy each view that does not need a tool
define handoff_copy
$(call handoff_file,$(1)): $(call handoff_source,$(1))
	@mkdir -p $$(dir $$@)
	cp $$< $$@
endef
$(foreach entry,$(HANDOFF_COPIES),$(eval $(call handoff_copy,$(entry))))

# Check that the top's GDS holds the slice layout in all eight places, then copy it
$(HANDOFF_DIR)/gds/gsu.gds: $(handoff_top)/final.gds scripts/check_merged_gds.py
	@mkdir -p $(dir $@)
	klayout -b -r scripts/check_merged_gds.py -rd gds=$< -rd top=gsu -rd block=gsu_slice -rd copies=8
	cp $< $@

# Write one level's timing view of one mode and corner in a session of its own, and the
# top's abstract in its functional session at SS
# $(1): design, $(2): mode, $(3): corner
define handoff_view
$(HANDOFF_DIR)/lib/$(1)_$(2)_$(3).lib: $(handoff_db_$(1)) $(handoff_spef_$(1)) constraints/$(1)_$(2).sdc $(HANDOFF_VIEWS_SCRIPT) \
  $(call handoff_slice_view_$(1),$(2),$(3))
	@mkdir -p $(HANDOFF_DIR)/lib $(HANDOFF_DIR)/lef $(HANDOFF_DIR)/logs
	$$(call run_logged,$(HANDOFF_DIR)/logs/views_$(1)_$(2)_$(3).log,env VIEW_DESIGN=$(1) VIEW_MODE=$(2) VIEW_CORNER=$(3) \
	  VIEW_LIBERTY="$$(call handoff_cells,$(3)) $(call handoff_slice_view_$(1),$(2),$(3))" \
	  VIEW_DB=$(handoff_db_$(1)) VIEW_SPEF=$(handoff_spef_$(1)) VIEW_CONSTRAINTS=constraints/$(1)_$(2).sdc \
	  VIEW_SDC=$(HANDOFF_DIR)/logs/views_$(1)_$(2)_$(3).sdc VIEW_LIB=$$@ \
	  VIEW_LEF=$(if $(filter gsu_func_SS,$(1)_$(2)_$(3)),$(HANDOFF_DIR)/lef/gsu.lef) \
	  $(HANDOFF_OPENROAD) $(HANDOFF_VIEWS_SCRIPT))
endef
$(call handoff_rules,handoff_view)

$(HANDOFF_DIR)/lef/gsu.lef: $(HANDOFF_DIR)/lib/gsu_func_SS.lib ;

# Write one level's stand-alone SDC of one mode and corner from the built database, as its
# sign-off reads the committed SDC
# $(1): design, $(2): mode, $(3): corner
define handoff_sdc
$(HANDOFF_DIR)/sdc/$(1)_$(2)_$(3).sdc: $(handoff_db_$(1)) $(handoff_spef_$(1)) constraints/$(1)_$(2).sdc $(HANDOFF_SDC_SCRIPT) \
  $(call handoff_signoff_slice_$(1),$(2),$(3))
	@mkdir -p $(HANDOFF_DIR)/sdc $(HANDOFF_DIR)/logs
	$$(call run_logged,$(HANDOFF_DIR)/logs/sdc_$(1)_$(2)_$(3).log,env HANDOFF_DESIGN=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) \
	  HANDOFF_LIBERTY="$$(call handoff_cells,$(3)) $(call handoff_signoff_slice_$(1),$(2),$(3))" \
	  HANDOFF_DB=$(handoff_db_$(1)) HANDOFF_SPEF=$(handoff_spef_$(1)) HANDOFF_CONSTRAINTS=constraints/$(1)_$(2).sdc \
	  HANDOFF_SDC=$$@ $(HANDOFF_OPENROAD) $(HANDOFF_SDC_SCRIPT))
	@grep -h "^handoff_sdc: .* port delays against" $(HANDOFF_DIR)/logs/sdc_$(1)_$(2)_$(3).log
endef
$(call handoff_rules,handoff_sdc)

# Time one hand-off SDC in a bare sta session with the hand-off netlist, SPEF and Liberty
# $(1): design, $(2): mode, $(3): corner, $(4): SDC, $(5): folder for the session's files
handoff_check_command = env HANDOFF_DESIGN=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_SDC=$(4) HANDOFF_OUT=$(5) \
  HANDOFF_LIBERTY="$(call handoff_cells,$(3)) $(call handoff_slice_view_$(1),$(2),$(3))" \
  HANDOFF_NETLIST=$(HANDOFF_DIR)/netlist/$(1).v HANDOFF_SPEF=$(HANDOFF_DIR)/spef/$(1).spef \
  $(HANDOFF_STA) $(HANDOFF_CHECK_SCRIPT)

HANDOFF_CHECK_DIR := $(HANDOFF_DIR)/logs/check
define handoff_check
$(HANDOFF_CHECK_DIR)/$(1)_$(2)_$(3)/check.txt: $(HANDOFF_DIR)/sdc/$(1)_$(2)_$(3).sdc $(HANDOFF_DIR)/netlist/$(1).v \
  $(HANDOFF_DIR)/spef/$(1).spef $(call handoff_slice_view_$(1),$(2),$(3)) $(HANDOFF_CHECK_SCRIPT)
	@mkdir -p $$(dir $$@)
	@echo "handoff check: $(1) $(2) $(3) started"
	@$$(call handoff_check_command,$(1),$(2),$(3),$(HANDOFF_DIR)/sdc/$(1)_$(2)_$(3).sdc,$$(dir $$@)) > $$(dir $$@)session.log 2>&1; \
	  status=$$$$?; grep -h "^handoff_check: \(ERROR\|.* worst\|.* port delays\)" $$(dir $$@)session.log; \
	  test $$$$status = 0 -a -f $$@ || { echo "handoff check: FAIL, $(1) $(2) $(3) stopped, see $$(dir $$@)session.log"; exit 1; }
endef
$(call handoff_rules,handoff_check)

.PHONY: handoff handoff-check

# Compare every session with sign-off's figures of the same mode and corner, to 1 ps
handoff-check: $(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF_CHECK_DIR)/$(call handoff_name,$(session))/check.txt)
	$(PYTHON) flow/handoff/compare_signoff.py --tolerance-ps 1 \
	  $(foreach session,$(HANDOFF_SESSIONS),--session $(session):$(HANDOFF_CHECK_DIR)/$(call handoff_name,$(session))) \
	  $(foreach design,$(HANDOFF_DESIGNS),--signoff $(design)=$(handoff_signoff_$(design)) \
	    --spef $(design)=$(HANDOFF_DIR)/spef/$(design).spef --source $(design)=$(handoff_db_$(design)) \
	    $(foreach mode,$(HANDOFF_MODES),--source $(design)=constraints/$(design)_$(mode).sdc))

# Collect every view, check the SDCs and list each file with its source
HANDOFF_ENTRIES := $(HANDOFF_COPIES) $(HANDOFF_CHECKED) $(HANDOFF_WRITTEN)

handoff: $(foreach entry,$(HANDOFF_ENTRIES),$(call handoff_file,$(entry))) handoff-check
	$(PYTHON) scripts/handoff_manifest.py --dir $(HANDOFF_DIR) $(subst $(CURDIR)/,,$(HANDOFF_ENTRIES))

.DEFAULT_GOAL := $(handoff_goal)
