# Top-level flow

include mk/common.mk
top_goal := $(.DEFAULT_GOAL)

TOP_DIR ?= build/gsu
TOP_RTL := $(filter-out rtl/gsu_slice.sv rtl/slice_% rtl/sram_%,$(shell $(PYTHON) scripts/design_files.py designs/gsu.json || echo missing-rtl-files))
TOP_SDC := constraints/gsu_func.sdc
TOP_STAMPS := $(TOP_DIR)/stamps
TOP_LOGS := $(TOP_DIR)/logs

# Every top stage runs on 8 threads, so that its results repeat exactly
TOP_THREADS := 8
TOP_OPENROAD := openroad -no_init -no_splash -threads $(TOP_THREADS) -exit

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

# Wire capacitance and fanout for repair
# In run 18 the signal nets of 30 um and more extracted 1.13 times the capacitance that the
# global route estimate gave them, and 1.15 over 100 um. The factors are a least-squares fit of
# the extracted capacitance to each net's routed length by layer, against the platform's values
# (make top-wire-fit). The clock keeps the platform's values.
$(TOP_DIR)/%: export WIRE_CAP_SCALE := M2 1.21 M3 1.12 M4 1.12 M5 1.12 M6 0.88 M7 1.26 signal 1.13
TOP_COMMON := DESIGN MACROS EXTRA_LEFS EXTRA_LIBS VT_LIST PLATFORM_DIR WIRE_CAP_SCALE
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
# The grid takes the least M9 pitch in this range that keeps its straps clear of the slice pin
# ends. Below 5.2 um the straps would stand closer than the 1 um that the deck asks of them.
$(TOP_DIR)/%: export PDN_M9_MIN_PITCH := 5.6
$(TOP_DIR)/%: export PDN_M9_MAX_PITCH := 8.0
$(TOP_DIR)/%: export PDN_M9_END_CLEARANCE := 0.25
$(TOP_DIR)/%: export BUMP_PITCH := 50
$(TOP_DIR)/%: export BUMP_PAD := 16

# Scan
$(TOP_DIR)/%: export SCAN_INPUT := 2_2_pdn
$(TOP_DIR)/%: export SCAN_OUTPUT := 2_3_scan
$(TOP_DIR)/%: export SCAN_BAND := 2.7
$(TOP_DIR)/%: export SCAN_TAIL_FLOPS := 1
$(TOP_DIR)/%: export SCAN_OUT_BUFFER := BUFx4_ASAP7_75t_L
$(TOP_DIR)/%: export SCAN_ENABLE_ROOT_BUFFER := BUFx16f_ASAP7_75t_L
$(TOP_DIR)/%: export SCAN_ENABLE_FANOUT := 16 16 8 4
$(TOP_DIR)/%: export SCAN_ENABLE_BUFFERS := BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
$(TOP_DIR)/%: export SCAN_ENABLE_SPLIT := longest
$(TOP_DIR)/%: export SCAN_ENABLE_GATE_FANOUT := 0
$(TOP_DIR)/%: export SCAN_ENABLE_GATE_BUFFER := BUFx12f_ASAP7_75t_L
$(TOP_DIR)/%: export SCAN_ENABLE_SLICE_BUFFER := BUFx12f_ASAP7_75t_L

# Clock gate copies, one for each group of nearby registers
$(TOP_DIR)/%: export CLOCK_GATE_CELL := ICGx2_ASAP7_75t_R
$(TOP_DIR)/%: export CLOCK_GATE_FANOUT := 20

# Repeaters on the scan wires along the channels
$(TOP_DIR)/%: export CHANNEL_BUFFER := BUFx8_ASAP7_75t_L
$(TOP_DIR)/%: export CHANNEL_BUFFER_STEP := 80

# Fanout trees
# Each signal net of more than 32 loads gets a buffer for every group of at most 16 nearby loads
# before slew repair. In run 18 308 nets had more than 32 loads, up to 106, and the slew misses
# after routing were among them.
$(TOP_DIR)/%: export FANOUT_TREE_LOADS := 32
$(TOP_DIR)/%: export FANOUT_TREE_GROUP := 16
$(TOP_DIR)/%: export FANOUT_TREE_BUFFER := BUFx6f_ASAP7_75t_L

# Placement and global route
$(TOP_DIR)/%: export SIGNAL_LAYERS := M2-M7
$(TOP_DIR)/%: export CLOCK_LAYERS := M4-M7
$(TOP_DIR)/%: export PLACE_DENSITY := 0.62
# The placer stops at 20% overflow, where it stood when its second timing-driven pass began.
# Past that pass it spread the strip's cells and doubled the wire length in run 15 (433k to
# 941k um); earlier runs caught the divergence and went back to that point.
$(TOP_DIR)/%: export PLACE_OVERFLOW := 0.2
$(TOP_DIR)/%: export CELL_PAD := 0
# Setup is repaired to 10 ps at every stage, the routed repair included, so that sign-off keeps
# that margin whichever route the machine gives.
$(TOP_DIR)/%: export SETUP_MARGIN := 10
$(TOP_DIR)/%: export MAX_UTILIZATION := 95
$(TOP_DIR)/%: export LAYER_ADJUSTMENT := 0.25
$(TOP_DIR)/%: export SLEW_MARGIN := 15
$(TOP_DIR)/%: export ROUTE_SLEW_MARGIN := 30

# Clock tree
# The slice's own insertion is its final register arrival at SS from its clock pin, 267 ps on
# the mean and 289 ps at the latest register or SRAM (run 14). The slice pins stay 10 ps clear
# of the 600 ps cap less that latest arrival.
$(TOP_DIR)/%: export SLICE_INSERTION_PS := 267
$(TOP_DIR)/%: export SLICE_INSERTION_MAX_PS := 289
$(TOP_DIR)/%: export INSERTION_CAP_PS := 600
$(TOP_DIR)/%: export INSERTION_MARGIN_PS := 10
$(TOP_DIR)/%: export CTS_BUFFERS := BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
$(TOP_DIR)/%: export CTS_ROOT_BUFFER := BUFx12_ASAP7_75t_L
$(TOP_DIR)/%: export CLOCK_TRUNK_STEP := 140
$(TOP_DIR)/%: export CTS_GATE_CELL := ICGx4_ASAP7_75t_R
$(TOP_DIR)/%: export CTS_CLUSTER_SIZE := 20
$(TOP_DIR)/%: export CTS_CLUSTER_DIAMETER := 50
# A gate or leaf buffer is split in two while a register behind it sees more than the slew limit
# at SS with placement estimates. 55 ps there is about 36 ps at TT, which global routing raised to
# at most 49 ps. A leaf buffer whose registers are clocked more than the late limit behind the
# mean at any corner is fed from the nearest leaf that clocks gates.
$(TOP_DIR)/%: export CLOCK_LEAF_SLEW_PS := 55
$(TOP_DIR)/%: export CLOCK_LEAF_LATE_PS := 30
$(TOP_DIR)/%: export CLOCK_LEAF_ROUNDS := 4
$(TOP_DIR)/%: export CTS_DELAY_CELL := BUFx4_ASAP7_75t_L
$(TOP_DIR)/%: export CTS_DELAY_CELL_PS := 20
$(TOP_DIR)/%: export CLOCK_WIRE_OHM_PER_UM := 19.3
$(TOP_DIR)/%: export CLOCK_WIRE_FF_PER_UM := 0.172
$(TOP_DIR)/%: export HOLD_MARGIN := 10

# Routed repair
# Threshold swaps only, so that the route stands. The repair and the stages after it read this
# flavour's views as well.
$(TOP_DIR)/%: export ECO_VT := SLVT
$(TOP_DIR)/%: export ECO_ROUNDS := 4
$(TOP_DIR)/%: export HOLD_SETUP_SPARE_PS := 100

# Detailed route and finishing
TOP_VT_TAGS := L R
$(TOP_DIR)/%: export DECAP_CELLS := $(foreach vt,$(TOP_VT_TAGS),$(foreach size,10 6 4 2 1,DECAPx$(size)_ASAP7_75t_$(vt)))
$(TOP_DIR)/%: export FILL_CELLS := $(foreach vt,$(TOP_VT_TAGS),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
TOP_LAYOUT_VT_TAGS := $(TOP_VT_TAGS) SL
$(TOP_DIR)/%: export FINISH_FILL_CELLS := $(foreach vt,$(TOP_LAYOUT_VT_TAGS),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
TOP_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(TOP_LAYOUT_VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(SLICE_VIEWS)/gsu_slice.lef
TOP_GDS_FILES = $(foreach vt,$(TOP_LAYOUT_VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The slice's layout goes in place of its abstract. Its SRAMs have no layout in this platform
# and stay black boxes.
SLICE_GDS ?= build/gsu_slice/final.gds
TOP_BLACK_BOXES := fakeram_256x(128|64)

# Stage stamps
$(TOP_STAMPS)/synth.stamp: FORCE
	$(call stamp_recipe,flow/synth.tcl $(TOP_COMMON_FILES) $(TOP_RTL),$(TOP_COMMON) RTL_FILES SYNTH_VT_LIST CLOCK_PERIOD)

$(TOP_STAMPS)/floorplan.stamp: $(TOP_DIR)/synth.v FORCE
	$(call stamp_recipe,flow/top/floorplan.tcl $(TOP_COMMON_FILES) $<,$(TOP_COMMON) STRIP_UTILIZATION CELL_GROWTH TAP_CELL TAP_DISTANCE)

$(TOP_STAMPS)/pdn.stamp: $(TOP_DIR)/2_1_floorplan.odb FORCE
	$(call stamp_recipe,flow/top/pdn.tcl $(TOP_COMMON_FILES) $<,$(TOP_COMMON) STRIP_GAP PDN_M5_PITCH PDN_M6_PITCH PDN_M8_PITCH PDN_M9_MIN_PITCH PDN_M9_MAX_PITCH PDN_M9_END_CLEARANCE)

$(TOP_STAMPS)/scan.stamp: $(TOP_DIR)/2_2_pdn.odb FORCE
	$(call stamp_recipe,flow/scan_swap.tcl $(TOP_COMMON_FILES) $<,$(TOP_COMMON) SCAN_INPUT SCAN_OUTPUT)

$(TOP_STAMPS)/place.stamp: $(TOP_DIR)/2_3_scan.odb FORCE
	$(call stamp_recipe,flow/top/place.tcl flow/top/clock_gates.tcl flow/top/channels.tcl flow/top/scan_stitch.tcl flow/top/fanout_tree.tcl flow/scan_enable_tree.tcl $(TOP_COMMON_FILES) $<,$(TOP_COMMON) FANOUT_TREE_LOADS FANOUT_TREE_GROUP FANOUT_TREE_BUFFER CLOCK_GATE_CELL CLOCK_GATE_FANOUT STRIP_GAP SCAN_BAND SCAN_TAIL_FLOPS SCAN_OUT_BUFFER SCAN_ENABLE_ROOT_BUFFER SCAN_ENABLE_FANOUT SCAN_ENABLE_BUFFERS SCAN_ENABLE_GATE_FANOUT SCAN_ENABLE_GATE_BUFFER SCAN_ENABLE_SPLIT SCAN_ENABLE_SLICE_BUFFER CHANNEL_BUFFER CHANNEL_BUFFER_STEP SIGNAL_LAYERS CLOCK_LAYERS PLACE_DENSITY PLACE_OVERFLOW CELL_PAD SETUP_MARGIN MAX_UTILIZATION)

$(TOP_STAMPS)/cts.stamp: $(TOP_DIR)/3_place.odb FORCE
	$(call stamp_recipe,flow/top/cts.tcl flow/top/clock_leaves.tcl flow/top/channels.tcl $(TOP_COMMON_FILES) $<,$(TOP_COMMON) STRIP_GAP SIGNAL_LAYERS CLOCK_LAYERS SLICE_INSERTION_PS SLICE_INSERTION_MAX_PS INSERTION_CAP_PS INSERTION_MARGIN_PS CTS_GATE_CELL CTS_BUFFERS CTS_ROOT_BUFFER CLOCK_TRUNK_STEP CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CLOCK_LEAF_SLEW_PS CLOCK_LEAF_LATE_PS CLOCK_LEAF_ROUNDS CTS_DELAY_CELL CTS_DELAY_CELL_PS CLOCK_WIRE_OHM_PER_UM CLOCK_WIRE_FF_PER_UM SETUP_MARGIN HOLD_MARGIN MAX_UTILIZATION)

$(TOP_STAMPS)/grt.stamp: $(TOP_DIR)/4_cts.odb FORCE
	$(call stamp_recipe,flow/top/global_route.tcl $(TOP_COMMON_FILES) $<,$(TOP_COMMON) FANOUT_TREE_LOADS SIGNAL_LAYERS CLOCK_LAYERS LAYER_ADJUSTMENT SLEW_MARGIN ROUTE_SLEW_MARGIN SETUP_MARGIN HOLD_MARGIN MAX_UTILIZATION)

$(TOP_STAMPS)/droute.stamp: $(TOP_DIR)/5_grt.odb FORCE
	$(call stamp_recipe,flow/top/droute.tcl flow/top/nets.tcl $(TOP_COMMON_FILES) $<,$(TOP_COMMON) SIGNAL_LAYERS CLOCK_LAYERS DECAP_CELLS FILL_CELLS)

$(TOP_STAMPS)/eco.stamp: $(TOP_DIR)/6_route.odb FORCE
	$(call stamp_recipe,flow/top/eco.tcl flow/top/nets.tcl $(TOP_COMMON_FILES) $< $(TOP_DIR)/6_route.spef,$(TOP_COMMON) SIGNAL_LAYERS CLOCK_LAYERS ECO_VT ECO_ROUNDS HOLD_SETUP_SPARE_PS SETUP_MARGIN HOLD_MARGIN SLICE_INSERTION_PS SLICE_INSERTION_MAX_PS INSERTION_CAP_PS INSERTION_MARGIN_PS)

$(TOP_STAMPS)/finish.stamp: $(TOP_DIR)/6_eco.odb FORCE
	$(call stamp_recipe,flow/top/finish.tcl flow/top/nets.tcl $(TOP_COMMON_FILES) $<,$(TOP_COMMON) ECO_VT FINISH_FILL_CELLS)

# Stages
$(TOP_DIR)/synth.v: $(TOP_STAMPS)/synth.stamp
	$(call run_logged,$(TOP_LOGS)/1_synth.log,$(YOSYS) -c flow/synth.tcl)
	@$(PYTHON) scripts/synth_summary.py $(TOP_DIR)/reports/synth_stat.txt > $(TOP_DIR)/reports/synth_summary.rpt
	@cat $(TOP_DIR)/reports/synth_summary.rpt

$(TOP_DIR)/2_1_floorplan.odb: $(TOP_STAMPS)/floorplan.stamp
	$(call run_logged,$(TOP_LOGS)/2_1_floorplan.log,$(TOP_OPENROAD) flow/top/floorplan.tcl)

$(TOP_DIR)/2_2_pdn.odb: $(TOP_STAMPS)/pdn.stamp
	$(call run_logged,$(TOP_LOGS)/2_2_pdn.log,$(TOP_OPENROAD) flow/top/pdn.tcl)

$(TOP_DIR)/2_3_scan.odb: $(TOP_STAMPS)/scan.stamp
	$(call run_logged,$(TOP_LOGS)/2_3_scan.log,$(TOP_OPENROAD) flow/scan_swap.tcl)

$(TOP_DIR)/3_place.odb: $(TOP_STAMPS)/place.stamp
	$(call run_logged,$(TOP_LOGS)/3_place.log,$(TOP_OPENROAD) flow/top/place.tcl)

$(TOP_DIR)/4_cts.odb: $(TOP_STAMPS)/cts.stamp
	$(call run_logged,$(TOP_LOGS)/4_cts.log,$(TOP_OPENROAD) flow/top/cts.tcl)

$(TOP_DIR)/5_grt.odb: $(TOP_STAMPS)/grt.stamp
	$(call run_logged,$(TOP_LOGS)/5_grt.log,$(TOP_OPENROAD) flow/top/global_route.tcl)

$(TOP_DIR)/6_route.odb: $(TOP_STAMPS)/droute.stamp
	$(call run_logged,$(TOP_LOGS)/6_route.log,$(TOP_OPENROAD) flow/top/droute.tcl)

$(TOP_DIR)/6_route.spef: $(TOP_DIR)/6_route.odb ;

$(TOP_DIR)/6_eco.odb: $(TOP_STAMPS)/eco.stamp
	$(call run_logged,$(TOP_LOGS)/6_eco.log,$(TOP_OPENROAD) flow/top/eco.tcl)

$(TOP_DIR)/final.odb: $(TOP_STAMPS)/finish.stamp
	$(call run_logged,$(TOP_LOGS)/7_finish.log,$(TOP_OPENROAD) flow/top/finish.tcl)

# An empty recipe makes make read the new dates of the stage's other outputs, so that the
# GDS follows a new database within one run.
$(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/final.spef: $(TOP_DIR)/final.odb ;

# Stream with the platform's layer map, merging the cells' and the slice's layout
$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def $(SLICE_GDS) flow/top/stream_gds.py
	$(call run_logged,$(TOP_LOGS)/8_stream.log,klayout -b -r flow/top/stream_gds.py -rd design_def=$< -rd top=gsu \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TOP_LEFS)" -rd gds="$(TOP_GDS_FILES)" \
	  -rd blocks="gsu_slice=$(SLICE_GDS)" -rd empty="$(TOP_BLACK_BOXES)" -rd out=$@)

# Source points for the sign-off's drop analysis, one set under each bump
$(TOP_STAMPS)/bumps.stamp: $(TOP_DIR)/2_2_pdn.odb FORCE
	$(call stamp_recipe,flow/top/bumps.tcl flow/common.tcl $<,BUMP_PITCH BUMP_PAD)

$(TOP_DIR)/bumps.toml: $(TOP_STAMPS)/bumps.stamp
	$(call run_logged,$(TOP_LOGS)/bumps.log,$(TOP_OPENROAD) flow/top/bumps.tcl)

# Copy the sources into the sign-off configuration, or fail where the committed ones differ
.PHONY: bump-sources check-bumps
bump-sources: $(TOP_DIR)/bumps.toml
	$(PYTHON) scripts/power_sources.py write signoff/gsu.toml $<

check-bumps: $(TOP_DIR)/bumps.toml
	$(PYTHON) scripts/power_sources.py check signoff/gsu.toml $<

# Build the grid's sources for the self-test case, since make signoff does not write them
selftest-bumps: $(TOP_DIR)/bumps.toml

# Layout pictures
$(TOP_DIR)/top_place.png: $(TOP_DIR)/3_place.odb flow/top/image.tcl flow/top/image.py
	$(call run_logged,$(TOP_LOGS)/top_def.log,$(TOP_OPENROAD) flow/top/image.tcl)
	$(call run_logged,$(TOP_LOGS)/top_image.log,env IMAGE_LAYOUT=$(TOP_DIR)/3_place.def IMAGE_FILE=$@ IMAGE_WIDTH=2400 $(PYTHON) flow/top/image.py)

$(TOP_DIR)/top_final.png: $(TOP_DIR)/final.def flow/top/final_image.py
	$(call run_logged,$(TOP_LOGS)/top_final_image.log,klayout -b -r flow/top/final_image.py -rd layout=$< -rd lefs="$(TOP_LEFS)" -rd png=$@)
	@size=$$(stat -c %s $@); echo "top image: $$size bytes"; test $$size -lt 307200 || { echo "failed: $@ is over 300 KB"; exit 1; }

# Fit the wire capacitance of the routed nets against the global route estimate
$(TOP_DIR)/5_grt_estimate_SS.spef: $(TOP_DIR)/5_grt.odb ;

$(TOP_DIR)/reports/wire_cap_fit.rpt: $(TOP_DIR)/6_route.odb $(TOP_DIR)/5_grt_estimate_SS.spef scripts/wire_cap_fit.py
	$(call run_logged,$(TOP_LOGS)/route_def.log,$(TOP_OPENROAD) flow/top/route_def.tcl)
	$(PYTHON) scripts/wire_cap_fit.py --def $(TOP_DIR)/reports/6_route.def --extracted $(TOP_DIR)/6_route.spef \
	  --estimate $(TOP_DIR)/5_grt_estimate_SS.spef --platform-rc $(PLATFORM_DIR)/setRC.tcl > $@.tmp
	mv $@.tmp $@
	@cat $@

.PHONY: top-wire-fit
top-wire-fit: $(TOP_DIR)/reports/wire_cap_fit.rpt

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-droute top-eco top-final top-gds top-bumps top-image top-early
top-synth: $(TOP_DIR)/synth.v
top-floorplan: $(TOP_DIR)/2_3_scan.odb

# Placement fails on an unconstrained endpoint (in the stage) or a constraint that matches nothing
top-place: $(TOP_DIR)/3_place.odb
	@! grep -hE "WARNING STA-[0-9]+\] [a-z ]+ '[^']*' not found" $(TOP_LOGS)/3_place.log || { echo "failed: a constraint matches nothing"; exit 1; }

top-cts: $(TOP_DIR)/4_cts.odb

# Global route fails on overflow left in its last congestion report
top-grt: $(TOP_DIR)/5_grt.odb
	@overflow=$$(awk '/^Total/ {value = $$NF} END {print value == "" ? "missing" : value}' $(TOP_LOGS)/5_grt.log); \
	  echo "global route overflow: $$overflow"; test "$$overflow" = 0 || { echo "failed: global route overflow $$overflow"; exit 1; }

top-droute: $(TOP_DIR)/6_route.odb
top-eco: $(TOP_DIR)/6_eco.odb
top-final: $(TOP_DIR)/final.odb
top-gds: $(TOP_DIR)/final.gds
top-bumps: $(TOP_DIR)/bumps.toml
top-image: $(TOP_DIR)/top_place.png $(TOP_DIR)/top_final.png

# Constraints and taps of the placed top at every mode and corner
top-early: $(TOP_DIR)/3_place.odb
	$(SIGNOFF) run signoff/gsu.toml --early $< --out $(TOP_DIR)/signoff-early

.DEFAULT_GOAL := $(top_goal)
