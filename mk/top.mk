# Top-level flow

include mk/common.mk
top_goal := $(.DEFAULT_GOAL)

TOP_DIR ?= build/gsu
TOP_RTL := $(filter-out rtl/gsu_slice.sv rtl/slice_% rtl/sram_%,$(shell $(PYTHON) scripts/design_files.py designs/gsu.json || echo missing-rtl-files))
TOP_SDC := constraints/gsu_func.sdc
TOP_STAMPS := $(TOP_DIR)/stamps
TOP_LOGS := $(TOP_DIR)/logs

# Slice views from its abstract, one Liberty per corner
SLICE_VIEWS ?= build/gsu_slice/abstract
TOP_SLICE_FILES := $(SLICE_VIEWS)/gsu_slice.lef $(SLICE_VIEWS)/gsu_slice_SS.lib $(SLICE_VIEWS)/gsu_slice_FF.lib

# Settings shared by every stage
$(TOP_DIR)/%: export DESIGN := gsu
$(TOP_DIR)/%: export BUILD_DIR := $(abspath $(TOP_DIR))
$(TOP_DIR)/%: export MACROS :=
$(TOP_DIR)/%: export EXTRA_LEFS := $(abspath $(SLICE_VIEWS)/gsu_slice.lef)
$(TOP_DIR)/%: export EXTRA_LIBS := $(abspath $(SLICE_VIEWS))/gsu_slice_%CORNER%.lib
$(TOP_DIR)/%: export VT_LIST := LVT RVT
$(TOP_DIR)/%: export SDC_FILE := $(abspath $(TOP_SDC))
TOP_COMMON := DESIGN MACROS EXTRA_LEFS EXTRA_LIBS VT_LIST PLATFORM_DIR
TOP_COMMON_FILES := flow/common.tcl $(TOP_SDC) $(TOP_SLICE_FILES)

# Synthesis, the slice a black box from its Liberty
$(TOP_DIR)/%: export RTL_FILES := $(TOP_RTL)
$(TOP_DIR)/%: export SYNTH_VT_LIST := LVT RVT
$(TOP_DIR)/%: export CLOCK_PERIOD := 888.889

# Floorplan
$(TOP_DIR)/%: export STRIP_UTILIZATION := 60
$(TOP_DIR)/%: export CELL_GROWTH := 1.15
$(TOP_DIR)/%: export TAP_CELL := TAPCELL_ASAP7_75t_L
$(TOP_DIR)/%: export TAP_DISTANCE := 25

# Power grid
$(TOP_DIR)/%: export STRIP_GAP := 10
$(TOP_DIR)/%: export PDN_M5_PITCH := 5.4
$(TOP_DIR)/%: export PDN_M6_PITCH := 5.4
$(TOP_DIR)/%: export PDN_M8_PITCH := 10.8
$(TOP_DIR)/%: export PDN_M9_PITCH := 8.0
$(TOP_DIR)/%: export PDN_M9_OFFSET := 2.0
$(TOP_DIR)/%: export BUMP_PITCH := 50
$(TOP_DIR)/%: export BUMP_PAD := 16

# Scan
$(TOP_DIR)/%: export SCAN_INPUT := 2_2_pdn
$(TOP_DIR)/%: export SCAN_OUTPUT := 2_3_scan
$(TOP_DIR)/%: export SCAN_BAND := 2.7
$(TOP_DIR)/%: export SCAN_OUT_BUFFER := BUFx4_ASAP7_75t_L
$(TOP_DIR)/%: export SCAN_ENABLE_FANOUT := 16
$(TOP_DIR)/%: export SCAN_ENABLE_LEAF_BUFFER := BUFx4_ASAP7_75t_L
$(TOP_DIR)/%: export SCAN_ENABLE_TRUNK_BUFFER := BUFx8_ASAP7_75t_L

# Placement and global route
$(TOP_DIR)/%: export SIGNAL_LAYERS := M2-M7
$(TOP_DIR)/%: export CLOCK_LAYERS := M4-M7
$(TOP_DIR)/%: export PLACE_DENSITY := 0.62
$(TOP_DIR)/%: export CELL_PAD := 0
$(TOP_DIR)/%: export SETUP_MARGIN := 0
$(TOP_DIR)/%: export MAX_UTILIZATION := 95
$(TOP_DIR)/%: export LAYER_ADJUSTMENT := 0.25

# Clock tree: slice pins near 250 ps, registers of both levels near 550 ps, under the 600 ps cap
$(TOP_DIR)/%: export SLICE_PIN_ARRIVAL_PS := 250
$(TOP_DIR)/%: export SLICE_INSERTION_PS := 300
$(TOP_DIR)/%: export CLOCK_SKEW_TARGET_PS := 100
$(TOP_DIR)/%: export CTS_BUFFERS := BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
$(TOP_DIR)/%: export CTS_ROOT_BUFFER := BUFx12_ASAP7_75t_L
$(TOP_DIR)/%: export CTS_DELAY_CELL := BUFx4_ASAP7_75t_L
$(TOP_DIR)/%: export CLOCK_WIRE_OHM_PER_UM := 19.3
$(TOP_DIR)/%: export CLOCK_WIRE_FF_PER_UM := 0.172
$(TOP_DIR)/%: export HOLD_MARGIN := 6

# Stage stamps
$(TOP_STAMPS)/synth.stamp: FORCE
	$(call stamp_recipe,flow/synth.tcl $(TOP_COMMON_FILES) $(TOP_RTL),$(TOP_COMMON) RTL_FILES SYNTH_VT_LIST CLOCK_PERIOD)

$(TOP_STAMPS)/floorplan.stamp: $(TOP_DIR)/synth.v FORCE
	$(call stamp_recipe,flow/top/floorplan.tcl $(TOP_COMMON_FILES) $<,$(TOP_COMMON) STRIP_UTILIZATION CELL_GROWTH TAP_CELL TAP_DISTANCE)

$(TOP_STAMPS)/pdn.stamp: $(TOP_DIR)/2_1_floorplan.odb FORCE
	$(call stamp_recipe,flow/top/pdn.tcl $(TOP_COMMON_FILES) $<,$(TOP_COMMON) STRIP_GAP PDN_M5_PITCH PDN_M6_PITCH PDN_M8_PITCH PDN_M9_PITCH PDN_M9_OFFSET)

$(TOP_STAMPS)/scan.stamp: $(TOP_DIR)/2_2_pdn.odb FORCE
	$(call stamp_recipe,flow/scan_swap.tcl $(TOP_COMMON_FILES) $<,$(TOP_COMMON) SCAN_INPUT SCAN_OUTPUT)

$(TOP_STAMPS)/place.stamp: $(TOP_DIR)/2_3_scan.odb FORCE
	$(call stamp_recipe,flow/top/place.tcl flow/top/scan_stitch.tcl flow/scan_enable_tree.tcl $(TOP_COMMON_FILES) $<,$(TOP_COMMON) SCAN_BAND SCAN_OUT_BUFFER SCAN_ENABLE_FANOUT SCAN_ENABLE_LEAF_BUFFER SCAN_ENABLE_TRUNK_BUFFER SIGNAL_LAYERS CLOCK_LAYERS PLACE_DENSITY CELL_PAD SETUP_MARGIN MAX_UTILIZATION)

$(TOP_STAMPS)/grt.stamp: $(TOP_DIR)/3_place.odb FORCE
	$(call stamp_recipe,flow/top/global_route.tcl $(TOP_COMMON_FILES) $<,$(TOP_COMMON) SIGNAL_LAYERS CLOCK_LAYERS LAYER_ADJUSTMENT)

$(TOP_STAMPS)/cts.stamp: $(TOP_DIR)/3_place.odb FORCE
	$(call stamp_recipe,flow/top/cts.tcl $(TOP_COMMON_FILES) $<,$(TOP_COMMON) SIGNAL_LAYERS CLOCK_LAYERS SLICE_PIN_ARRIVAL_PS SLICE_INSERTION_PS CLOCK_SKEW_TARGET_PS CTS_BUFFERS CTS_ROOT_BUFFER CTS_DELAY_CELL CLOCK_WIRE_OHM_PER_UM CLOCK_WIRE_FF_PER_UM SETUP_MARGIN HOLD_MARGIN MAX_UTILIZATION)

# Stages
$(TOP_DIR)/synth.v: $(TOP_STAMPS)/synth.stamp
	$(call run_logged,$(TOP_LOGS)/1_synth.log,$(YOSYS) -c flow/synth.tcl)
	@$(PYTHON) scripts/synth_summary.py $(TOP_DIR)/reports/synth_stat.txt > $(TOP_DIR)/reports/synth_summary.rpt
	@cat $(TOP_DIR)/reports/synth_summary.rpt

$(TOP_DIR)/2_1_floorplan.odb: $(TOP_STAMPS)/floorplan.stamp
	$(call run_logged,$(TOP_LOGS)/2_1_floorplan.log,$(OPENROAD) flow/top/floorplan.tcl)

$(TOP_DIR)/2_2_pdn.odb: $(TOP_STAMPS)/pdn.stamp
	$(call run_logged,$(TOP_LOGS)/2_2_pdn.log,$(OPENROAD) flow/top/pdn.tcl)

$(TOP_DIR)/2_3_scan.odb: $(TOP_STAMPS)/scan.stamp
	$(call run_logged,$(TOP_LOGS)/2_3_scan.log,$(OPENROAD) flow/scan_swap.tcl)

$(TOP_DIR)/3_place.odb: $(TOP_STAMPS)/place.stamp
	$(call run_logged,$(TOP_LOGS)/3_place.log,$(OPENROAD) flow/top/place.tcl)

$(TOP_DIR)/3_grt.odb: $(TOP_STAMPS)/grt.stamp
	$(call run_logged,$(TOP_LOGS)/3_grt.log,$(OPENROAD) flow/top/global_route.tcl)

$(TOP_DIR)/4_cts.odb: $(TOP_STAMPS)/cts.stamp
	$(call run_logged,$(TOP_LOGS)/4_cts.log,$(OPENROAD) flow/top/cts.tcl)

# Source points for the sign-off's drop analysis, one set under each bump
$(TOP_DIR)/bumps.toml: $(TOP_DIR)/2_2_pdn.odb flow/top/bumps.tcl
	$(call run_logged,$(TOP_LOGS)/bumps.log,$(OPENROAD) flow/top/bumps.tcl)

# Layout picture
$(TOP_DIR)/top_place.png: $(TOP_DIR)/3_place.odb flow/top/image.tcl flow/top/image.py
	$(call run_logged,$(TOP_LOGS)/top_def.log,$(OPENROAD) flow/top/image.tcl)
	$(call run_logged,$(TOP_LOGS)/top_image.log,$(PYTHON) flow/top/image.py)

.PHONY: top-synth top-floorplan top-place top-grt top-cts top-bumps top-image top-early
top-synth: $(TOP_DIR)/synth.v
top-floorplan: $(TOP_DIR)/2_3_scan.odb

# Placement fails on an unconstrained endpoint (in the stage) or a constraint that matches nothing
top-place: $(TOP_DIR)/3_place.odb
	@! grep -hE "WARNING STA-[0-9]+\] [a-z ]+ '[^']*' not found" $(TOP_LOGS)/3_place.log || { echo "failed: a constraint matches nothing"; exit 1; }

top-grt: $(TOP_DIR)/3_grt.odb
top-cts: $(TOP_DIR)/4_cts.odb
top-bumps: $(TOP_DIR)/bumps.toml
top-image: $(TOP_DIR)/top_place.png

# Constraints and taps of the placed top at every mode and corner
top-early: $(TOP_DIR)/3_place.odb
	$(SIGNOFF) run signoff/gsu.toml --early $< --out $(TOP_DIR)/signoff-early

.DEFAULT_GOAL := $(top_goal)
