# Slice flow

include mk/common.mk
slice_goal := $(.DEFAULT_GOAL)

SLICE_DIR ?= build/gsu_slice
SLICE_RTL := $(shell $(PYTHON) scripts/design_files.py designs/gsu_slice.json || echo missing-rtl-files)
SLICE_SDC := constraints/gsu_slice_func.sdc
SLICE_STAMPS := $(SLICE_DIR)/stamps
SLICE_LOGS := $(SLICE_DIR)/logs

# Settings shared by every stage
$(SLICE_DIR)/%: export DESIGN := gsu_slice
$(SLICE_DIR)/%: export BUILD_DIR := $(abspath $(SLICE_DIR))
$(SLICE_DIR)/%: export MACROS := fakeram_256x128 fakeram_256x64
$(SLICE_DIR)/%: export VT_LIST := LVT RVT SLVT
$(SLICE_DIR)/%: export SDC_FILE := $(abspath $(SLICE_SDC))
SLICE_COMMON := DESIGN MACROS VT_LIST PLATFORM_DIR
SLICE_COMMON_FILES := flow/common.tcl $(SLICE_SDC)

# Synthesis
$(SLICE_DIR)/%: export RTL_FILES := $(SLICE_RTL)
$(SLICE_DIR)/%: export SYNTH_VT_LIST := LVT RVT
$(SLICE_DIR)/%: export CLOCK_PERIOD := 888.889

# Floorplan
# Run 4 grew the floorplan's cell area by a factor of 1.20 up to the routed layout, with its clock
# tree, hold buffers and repair, and ended at 48.57%. The target sits inside the 47% to 48% window.
$(SLICE_DIR)/%: export CORE_UTILIZATION := 47.5
$(SLICE_DIR)/%: export CELL_GROWTH := 1.20
$(SLICE_DIR)/%: export CORE_MARGIN_X := 0.972
$(SLICE_DIR)/%: export CORE_MARGIN_Y := 1.08
$(SLICE_DIR)/%: export MACRO_HALO := 2.0
$(SLICE_DIR)/%: export MACRO_GAP := 1.0
$(SLICE_DIR)/%: export TAP_CELL := TAPCELL_ASAP7_75t_L
$(SLICE_DIR)/%: export TAP_DISTANCE := 25

# Power grid
$(SLICE_DIR)/%: export PDN_M5_PITCH := 5.4
$(SLICE_DIR)/%: export PDN_M6_PITCH := 5.4
$(SLICE_DIR)/%: export PDN_SRAM_M5_PITCH := 2.7

# Pins
$(SLICE_DIR)/%: export LANE_PIN_LAYER := M6
$(SLICE_DIR)/%: export CONTROL_PIN_LAYER := M5
$(SLICE_DIR)/%: export PIN_LENGTH := 0.5
$(SLICE_DIR)/%: export PIN_CORNER_KEEPOUT := 1.5
$(SLICE_DIR)/%: export CONTROL_PIN_PITCH := 1.92

# Scan
$(SLICE_DIR)/%: export SCAN_INPUT := 2_3_pins
$(SLICE_DIR)/%: export SCAN_OUTPUT := 2_4_scan
$(SLICE_DIR)/%: export SCAN_CHAINS := 2
$(SLICE_DIR)/%: export SCAN_BAND := 2.7
$(SLICE_DIR)/%: export SCAN_OUT_BUFFER := BUFx4_ASAP7_75t_L
$(SLICE_DIR)/%: export SCAN_ENABLE_ROOT_BUFFER := BUFx16f_ASAP7_75t_L
$(SLICE_DIR)/%: export SCAN_ENABLE_FANOUT := 16 16 4
$(SLICE_DIR)/%: export SCAN_ENABLE_BUFFERS := BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L
$(SLICE_DIR)/%: export SCAN_ENABLE_GATE_FANOUT := 8
$(SLICE_DIR)/%: export SCAN_ENABLE_GATE_BUFFER := BUFx12f_ASAP7_75t_L

# Placement
$(SLICE_DIR)/%: export SIGNAL_LAYERS := M2-M6
$(SLICE_DIR)/%: export CLOCK_LAYERS := M4-M6
$(SLICE_DIR)/%: export PLACE_DENSITY := 0.60
$(SLICE_DIR)/%: export CELL_PAD := 0
# Setup is repaired to 10 ps, so that sign-off keeps about that margin on any route. The slice
# gained 7 ps from global to detailed route in run 14 and 11 ps on another machine's route of the
# same global route database.
$(SLICE_DIR)/%: export SETUP_MARGIN := 10
$(SLICE_DIR)/%: export MAX_UTILIZATION := 60

# Clock tree and repair
$(SLICE_DIR)/%: export CTS_BUFFERS := BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
$(SLICE_DIR)/%: export CTS_ROOT_BUFFER := BUFx12_ASAP7_75t_L
# Hold is repaired on estimated wires. Routed, the flops' and scan inputs' hold
# read up to 4 ps worse than at global route and the SRAM inputs' up to 16.5 ps,
# and flat timing takes 4 to 6 ps more inside the slice. The SRAMs' hold check,
# 55 ps with the constraints' 10%, is therefore taken at 67 ps in repair (1.34 on
# the Liberty's 50 ps), so their inputs get 12 ps more.
$(SLICE_DIR)/%: export HOLD_MARGIN := 14
$(SLICE_DIR)/%: export SRAM_HOLD_DERATE := 1.34
$(SLICE_DIR)/%: export CLOCK_WIRE_OHM_PER_UM := 19.3
$(SLICE_DIR)/%: export CLOCK_WIRE_FF_PER_UM := 0.172
$(SLICE_DIR)/%: export SRAM_CLOCK_BUFFER := BUFx4_ASAP7_75t_L
$(SLICE_DIR)/%: export SRAM_CLOCK_BUFFER_PS := 25
$(SLICE_DIR)/%: export SRAM_CLOCK_REACH := 40
$(SLICE_DIR)/%: export SRAM_CLOCK_DRIVER := BUFx12_ASAP7_75t_L
$(SLICE_DIR)/%: export SRAM_CLOCK_DRIVER_PS := 30
$(SLICE_DIR)/%: export SRAM_CLOCK_ROUNDS := 3
$(SLICE_DIR)/%: export HOLD_BUFFER_PERCENT := 30

# Global route
$(SLICE_DIR)/%: export LAYER_ADJUSTMENT := 0.25
$(SLICE_DIR)/%: export SLEW_MARGIN := 15

# Detailed route
# The placer fills beside each cell with the decap and filler of its own Vt
SLICE_VT_TAGS := L R SL
$(SLICE_DIR)/%: export DECAP_CELLS := $(foreach vt,$(SLICE_VT_TAGS),$(foreach size,10 6 4 2 1,DECAPx$(size)_ASAP7_75t_$(vt)))
ROUTE_THREADS ?= $(THREADS)
$(SLICE_DIR)/%: export ROUTE_THREADS := $(ROUTE_THREADS)

$(SLICE_DIR)/%: export FILL_CELLS := $(foreach vt,$(SLICE_VT_TAGS),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# Finishing
SLICE_GDS_FILES := $(foreach vt,$(SLICE_VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
SLICE_BLACK_BOXES := fakeram_256x(128|64)

# Stage stamps
$(SLICE_STAMPS)/synth.stamp: FORCE
	$(call stamp_recipe,flow/synth.tcl $(SLICE_COMMON_FILES) $(SLICE_RTL),$(SLICE_COMMON) RTL_FILES SYNTH_VT_LIST CLOCK_PERIOD)

$(SLICE_STAMPS)/floorplan.stamp: $(SLICE_DIR)/synth.v FORCE
	$(call stamp_recipe,flow/slice/floorplan.tcl $(SLICE_COMMON_FILES) $<,$(SLICE_COMMON) CORE_UTILIZATION CELL_GROWTH CORE_MARGIN_X CORE_MARGIN_Y MACRO_HALO MACRO_GAP TAP_CELL TAP_DISTANCE)

$(SLICE_STAMPS)/pdn.stamp: $(SLICE_DIR)/2_1_floorplan.odb FORCE
	$(call stamp_recipe,flow/slice/pdn.tcl $(SLICE_COMMON_FILES) $<,$(SLICE_COMMON) PDN_M5_PITCH PDN_M6_PITCH PDN_SRAM_M5_PITCH)

$(SLICE_STAMPS)/pins.stamp: $(SLICE_DIR)/2_2_pdn.odb FORCE
	$(call stamp_recipe,flow/slice/pins.tcl $(SLICE_COMMON_FILES) $<,$(SLICE_COMMON) LANE_PIN_LAYER CONTROL_PIN_LAYER PIN_LENGTH PIN_CORNER_KEEPOUT CONTROL_PIN_PITCH)

$(SLICE_STAMPS)/scan.stamp: $(SLICE_DIR)/2_3_pins.odb FORCE
	$(call stamp_recipe,flow/scan_swap.tcl $(SLICE_COMMON_FILES) $<,$(SLICE_COMMON) SCAN_INPUT SCAN_OUTPUT)

$(SLICE_STAMPS)/place.stamp: $(SLICE_DIR)/2_4_scan.odb FORCE
	$(call stamp_recipe,flow/slice/place.tcl flow/scan_stitch.tcl flow/scan_enable_tree.tcl $(SLICE_COMMON_FILES) $<,$(SLICE_COMMON) SCAN_CHAINS SCAN_BAND SCAN_OUT_BUFFER SCAN_ENABLE_ROOT_BUFFER SCAN_ENABLE_FANOUT SCAN_ENABLE_BUFFERS SCAN_ENABLE_GATE_FANOUT SCAN_ENABLE_GATE_BUFFER SIGNAL_LAYERS CLOCK_LAYERS PLACE_DENSITY CELL_PAD SETUP_MARGIN MAX_UTILIZATION)

$(SLICE_STAMPS)/cts.stamp: $(SLICE_DIR)/3_place.odb FORCE
	$(call stamp_recipe,flow/slice/cts.tcl $(SLICE_COMMON_FILES) $<,$(SLICE_COMMON) SIGNAL_LAYERS CLOCK_LAYERS CTS_BUFFERS CTS_ROOT_BUFFER CLOCK_WIRE_OHM_PER_UM CLOCK_WIRE_FF_PER_UM SRAM_CLOCK_BUFFER SRAM_CLOCK_BUFFER_PS SRAM_CLOCK_REACH SRAM_CLOCK_DRIVER SRAM_CLOCK_DRIVER_PS SRAM_CLOCK_ROUNDS MACRO_HALO SETUP_MARGIN HOLD_MARGIN SRAM_HOLD_DERATE HOLD_BUFFER_PERCENT MAX_UTILIZATION)

$(SLICE_STAMPS)/grt.stamp: $(SLICE_DIR)/4_cts.odb FORCE
	$(call stamp_recipe,flow/slice/grt.tcl $(SLICE_COMMON_FILES) $<,$(SLICE_COMMON) SIGNAL_LAYERS CLOCK_LAYERS LAYER_ADJUSTMENT SLEW_MARGIN SETUP_MARGIN HOLD_MARGIN SRAM_HOLD_DERATE HOLD_BUFFER_PERCENT MAX_UTILIZATION)

$(SLICE_STAMPS)/droute.stamp: $(SLICE_DIR)/5_grt.odb FORCE
	$(call stamp_recipe,flow/slice/droute.tcl $(SLICE_COMMON_FILES) $<,$(SLICE_COMMON) SIGNAL_LAYERS CLOCK_LAYERS DECAP_CELLS FILL_CELLS)

$(SLICE_STAMPS)/finish.stamp: $(SLICE_DIR)/6_route.odb FORCE
	$(call stamp_recipe,flow/slice/finish.tcl $(SLICE_COMMON_FILES) $<,$(SLICE_COMMON) FILL_CELLS)

# Stages
$(SLICE_DIR)/synth.v: $(SLICE_STAMPS)/synth.stamp
	$(call run_logged,$(SLICE_LOGS)/1_synth.log,$(YOSYS) -c flow/synth.tcl)
	@$(PYTHON) scripts/synth_summary.py $(SLICE_DIR)/reports/synth_stat.txt > $(SLICE_DIR)/reports/synth_summary.rpt
	@cat $(SLICE_DIR)/reports/synth_summary.rpt

$(SLICE_DIR)/2_1_floorplan.odb: $(SLICE_STAMPS)/floorplan.stamp
	$(call run_logged,$(SLICE_LOGS)/2_1_floorplan.log,$(OPENROAD) flow/slice/floorplan.tcl)

$(SLICE_DIR)/2_2_pdn.odb: $(SLICE_STAMPS)/pdn.stamp
	$(call run_logged,$(SLICE_LOGS)/2_2_pdn.log,$(OPENROAD) flow/slice/pdn.tcl)

$(SLICE_DIR)/2_3_pins.odb: $(SLICE_STAMPS)/pins.stamp
	$(call run_logged,$(SLICE_LOGS)/2_3_pins.log,$(OPENROAD) flow/slice/pins.tcl)

$(SLICE_DIR)/2_4_scan.odb: $(SLICE_STAMPS)/scan.stamp
	$(call run_logged,$(SLICE_LOGS)/2_4_scan.log,$(OPENROAD) flow/scan_swap.tcl)

$(SLICE_DIR)/3_place.odb: $(SLICE_STAMPS)/place.stamp
	$(call run_logged,$(SLICE_LOGS)/3_place.log,$(OPENROAD) flow/slice/place.tcl)

$(SLICE_DIR)/4_cts.odb: $(SLICE_STAMPS)/cts.stamp
	$(call run_logged,$(SLICE_LOGS)/4_cts.log,$(OPENROAD) flow/slice/cts.tcl)

$(SLICE_DIR)/5_grt.odb: $(SLICE_STAMPS)/grt.stamp
	$(call run_logged,$(SLICE_LOGS)/5_grt.log,$(OPENROAD) flow/slice/grt.tcl)

$(SLICE_DIR)/6_route.odb: $(SLICE_STAMPS)/droute.stamp
	$(call run_logged,$(SLICE_LOGS)/6_route.log,$(OPENROAD) flow/slice/droute.tcl)

$(SLICE_DIR)/final.odb: $(SLICE_STAMPS)/finish.stamp
	$(call run_logged,$(SLICE_LOGS)/7_finish.log,$(OPENROAD) flow/slice/finish.tcl)

# An empty recipe makes make read the new dates of the stage's other outputs, so that the
# GDS follows a new database within one run.
$(SLICE_DIR)/final.def $(SLICE_DIR)/final.v $(SLICE_DIR)/final.spef: $(SLICE_DIR)/final.odb ;

# Stream with the platform's layer map, merging the cells' layout. The SRAMs
# have no layout in this platform and stay black boxes.
$(SLICE_DIR)/final.gds: $(SLICE_DIR)/final.def scripts/stream_gds.py
	$(call run_logged,$(SLICE_LOGS)/8_stream.log,klayout -b -r scripts/stream_gds.py -rd design_def=$< -rd top=gsu_slice \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(SLICE_LEFS)" -rd gds="$(SLICE_GDS_FILES)" \
	  -rd empty="$(SLICE_BLACK_BOXES)" -rd out=$@)

# Abstract from the final database: a LEF and one Liberty per corner, each
# corner in a session of its own. An earlier stage can be named for a trial.
SLICE_ABSTRACT_SOURCE ?= final
SLICE_ABSTRACT := $(SLICE_DIR)/abstract
SLICE_CORNERS := SS TT FF

$(SLICE_ABSTRACT)/gsu_slice_%.lib: $(SLICE_DIR)/$(SLICE_ABSTRACT_SOURCE).odb $(wildcard $(SLICE_DIR)/$(SLICE_ABSTRACT_SOURCE).spef) flow/slice/abstract.tcl $(SLICE_COMMON_FILES)
	$(call run_logged,$(SLICE_LOGS)/9_abstract_$*.log,env ABSTRACT_SOURCE=$(SLICE_ABSTRACT_SOURCE) ABSTRACT_CORNER=$* $(OPENROAD) flow/slice/abstract.tcl)

$(SLICE_ABSTRACT)/gsu_slice.lef: $(SLICE_ABSTRACT)/gsu_slice_SS.lib ;

# Layout picture
SLICE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef

$(SLICE_DIR)/slice_place.png: $(SLICE_DIR)/3_place.odb flow/slice/image.tcl scripts/slice_image.py
	$(call run_logged,$(SLICE_LOGS)/slice_def.log,$(OPENROAD) flow/slice/image.tcl)
	klayout -b -r scripts/slice_image.py -rd layout=$(SLICE_DIR)/3_place.def -rd lefs="$(SLICE_LEFS)" -rd png=$@

$(SLICE_DIR)/slice_final.png: $(SLICE_DIR)/final.def scripts/slice_image.py
	klayout -b -r scripts/slice_image.py -rd layout=$< -rd lefs="$(SLICE_LEFS)" -rd png=$@
	@size=$$(stat -c %s $@); echo "slice image: $$size bytes"; test $$size -lt 307200 || { echo "failed: $@ is over 300 KB"; exit 1; }

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-grt slice-droute slice-finish slice-gds slice-abstract slice-image
slice-synth: $(SLICE_DIR)/synth.v
slice-floorplan: $(SLICE_DIR)/2_4_scan.odb

# Placement fails on an unconstrained endpoint (in the stage), a constraint
# that matches nothing, or a floorplan or scan chain off the plan
slice-place: $(SLICE_DIR)/3_place.odb
	@! grep -hE "WARNING STA-[0-9]+\] [a-z ]+ '[^']*' not found" $(SLICE_LOGS)/3_place.log || { echo "failed: a constraint matches nothing"; exit 1; }
	@set -o pipefail; openroad -python -no_splash scripts/check_floorplan.py --odb $< --settings mk/slice.mk 2>&1 \
	  | grep -v ORD-0039 | tee $(SLICE_DIR)/reports/check_floorplan.rpt

slice-cts: $(SLICE_DIR)/4_cts.odb
slice-grt: $(SLICE_DIR)/5_grt.odb
slice-droute: $(SLICE_DIR)/6_route.odb
slice-finish: $(SLICE_DIR)/final.odb $(SLICE_DIR)/final.gds $(SLICE_DIR)/slice_final.png
slice-gds: $(SLICE_DIR)/final.gds
slice-abstract: $(SLICE_ABSTRACT)/gsu_slice.lef $(foreach corner,$(SLICE_CORNERS),$(SLICE_ABSTRACT)/gsu_slice_$(corner).lib)
slice-image: $(SLICE_DIR)/slice_place.png $(SLICE_DIR)/slice_final.png

.DEFAULT_GOAL := $(slice_goal)
