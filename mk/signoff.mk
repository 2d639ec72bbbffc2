# Sign-off of both levels and the project's own checks

include mk/common.mk
signoff_goal := $(.DEFAULT_GOAL)

# Sub-makes are named through a variable of their own, so that make -n signoff lists
# the steps without starting them
SUBMAKE = $(MAKE) --no-print-directory
STA := sta -no_init -no_splash -threads $(THREADS) -exit
ODB_PYTHON := openroad -python -no_splash

# Flat timing
# Both netlists are linked flat, with the slice's SPEF read under each of its eight
# instance paths. Each corner and mode is timed in a session of its own, two at a time.
# Before the top is routed, a trial can time an earlier stage of it, with parasitics
# estimated from placement:
#   make flat-timing FLAT_TOP_STAGE=4_cts
FLAT_DIR := build/flat
FLAT_TOP_DIR ?= build/gsu
FLAT_SLICE_DIR ?= build/gsu_slice
FLAT_TOP_STAGE ?= final
FLAT_SLICE_NETLIST ?= $(FLAT_SLICE_DIR)/final.v
FLAT_SLICE_SPEF ?= $(FLAT_SLICE_DIR)/final.spef
FLAT_SLICE_VIEWS ?= $(FLAT_SLICE_DIR)/abstract
ifeq ($(FLAT_TOP_STAGE),final)
FLAT_TOP_NETLIST := $(FLAT_TOP_DIR)/final.v
FLAT_TOP_SPEF := $(FLAT_TOP_DIR)/final.spef
FLAT_TOP_DB := $(FLAT_TOP_DIR)/final.odb
else
FLAT_TOP_NETLIST := $(FLAT_DIR)/trial/gsu.v
FLAT_TOP_SPEF := $(FLAT_DIR)/trial/gsu.spef
FLAT_TOP_DB := $(FLAT_DIR)/trial/gsu.odb
endif
FLAT_INPUTS := $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_SLICE_NETLIST) $(FLAT_SLICE_SPEF)
FLAT_SESSIONS := SS_func FF_func SS_shift FF_shift
FLAT_STATUS := $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session)/status)

# Write the trial views of the top, every time.
# The database is not a prerequisite, so that this never starts the top's flow.
$(FLAT_DIR)/trial/gsu.v $(FLAT_DIR)/trial/gsu.spef $(FLAT_DIR)/trial/gsu.odb &: FORCE
	@test -f $(FLAT_TOP_DIR)/$(FLAT_TOP_STAGE).odb || { echo "flat timing: FAIL, missing $(FLAT_TOP_DIR)/$(FLAT_TOP_STAGE).odb"; exit 1; }
	$(call run_logged,$(FLAT_DIR)/trial/top_views.log,env DESIGN=gsu BUILD_DIR=$(abspath $(FLAT_DIR)/trial) \
	  TOP_DIR=$(FLAT_TOP_DIR) FLAT_TOP_STAGE=$(FLAT_TOP_STAGE) FLAT_VIEW_DIR=$(FLAT_DIR)/trial MACROS= VT_LIST="LVT RVT SLVT" \
	  EXTRA_LEFS=$(abspath $(FLAT_SLICE_VIEWS)/gsu_slice.lef) \
	  EXTRA_LIBS=$(abspath $(FLAT_SLICE_VIEWS))/gsu_slice_%CORNER%.lib \
	  SDC_FILE=$(abspath constraints/gsu_func.sdc) $(OPENROAD) flow/flat/top_views.tcl)

# Time one corner and mode, every time, and keep its verdict.
# The port delays count from the register pin that the top's own constraints pick, with the
# slices as blocks, as in the top's sign-off. A session that stops without a verdict fails
# here, and its status is left unwritten.
$(FLAT_DIR)/%/status: FORCE
	@rm -f $@
	@mkdir -p $(dir $@)
	@echo "flat timing: $* started"
	@env DESIGN=gsu BUILD_DIR=$(abspath $(FLAT_DIR)/$*) MACROS= VT_LIST="LVT RVT SLVT" \
	  EXTRA_LIBS=$(abspath $(FLAT_SLICE_VIEWS))/gsu_slice_%CORNER%.lib \
	  FLAT_CORNER=$(word 1,$(subst _, ,$*)) FLAT_OUT=$(FLAT_DIR)/$* FLAT_TOP_DB=$(FLAT_TOP_DB) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_SDC=constraints/gsu_$(word 2,$(subst _, ,$*)).sdc \
	  $(OPENROAD) flow/flat/port_reference.tcl > $(FLAT_DIR)/$*/port_reference.log 2>&1 \
	  || { tail -n 20 $(FLAT_DIR)/$*/port_reference.log; echo "flat timing: $* has no port reference, see $(FLAT_DIR)/$*/port_reference.log"; exit 1; }
	@env FLAT_CORNER=$(word 1,$(subst _, ,$*)) FLAT_MODE=$(word 2,$(subst _, ,$*)) FLAT_OUT=$(FLAT_DIR)/$* \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) \
	  FLAT_SDC=constraints/gsu_$(word 2,$(subst _, ,$*)).sdc FLAT_PORT_REFERENCE=$(FLAT_DIR)/$*/port_reference.txt \
	  $(STA) flow/flat/flat_timing.tcl > $(FLAT_DIR)/$*.log 2>&1; \
	  status=$$?; \
	  grep -q "^flat_timing: \(PASS\|FAIL\) " $(FLAT_DIR)/$*.log || { tail -n 20 $(FLAT_DIR)/$*.log; echo "flat timing: $* stopped without a verdict, see $(FLAT_DIR)/$*.log"; exit 1; }; \
	  echo $$status > $@; \
	  echo "flat timing: $* done"

.PHONY: flat-timing insertion-skew slice-utilization channel-widths slvt-share clock-path-slew top-floorplan-check

# Print every session's figures and fail on any failed session
flat-timing: $(filter $(FLAT_DIR)/%,$(FLAT_TOP_NETLIST))
	@status=0; \
	$(SUBMAKE) -j2 -k $(FLAT_STATUS) || status=1; \
	for session in $(FLAT_SESSIONS); do \
	  grep -h "^flat_timing: \(flat\|unconstrained\|registers\|FAIL\|PASS\|unannotated.* [1-9]\)" $(FLAT_DIR)/$$session.log; \
	  test "$$(cat $(FLAT_DIR)/$$session/status 2>/dev/null)" = 0 || status=1; \
	done; \
	awk '$$1 == "boundary" && (($$4 == "setup" && FILENAME ~ /SS_func/) || ($$4 == "hold" && FILENAME ~ /FF_func/)) { \
	    key = $$2 " " $$3; value[key, $$4] = ($$5 == "none" ? "none" : $$6); if (!(key in seen)) { seen[key] = 1; order[++count] = key } } \
	  END { for (i = 1; i <= count; i++) printf "flat timing: boundary %-32s setup at SS %9s ps  hold at FF %9s ps\n", \
	    order[i], value[order[i], "setup"], value[order[i], "hold"] }' \
	  $(FLAT_DIR)/SS_func/summary.rpt $(FLAT_DIR)/FF_func/summary.rpt 2>/dev/null; \
	if [ "$(FLAT_TOP_STAGE)" != final ]; then echo "flat timing: TRIAL on the top's $(FLAT_TOP_STAGE), parasitics estimated from placement"; fi; \
	if [ $$status = 0 ]; then echo "flat timing: PASS"; else echo "flat timing: FAIL"; fi; \
	exit $$status

# Judge the clock arrivals that the shift sessions listed
insertion-skew:
	$(PYTHON) scripts/measure_insertion.py --arrivals $(FLAT_DIR)/SS_shift/clock_arrivals.txt \
	  --information $(FLAT_DIR)/FF_shift/clock_arrivals.txt --built-from $(FLAT_INPUTS)
	@if [ "$(FLAT_TOP_STAGE)" != final ]; then echo "insertion: TRIAL on the top's $(FLAT_TOP_STAGE)"; fi

# Write the bus plan's slack tables from the flat timing summaries
# The tables are committed. BUS_PLAN_RUN names the builds that they come from.
BUS_PLAN_RUN ?= $(error name the builds, for example BUS_PLAN_RUN="run 17 with run 14")
.PHONY: bus-plan-tables
bus-plan-tables:
	$(PYTHON) scripts/bus_plan_tables.py --flat $(FLAT_DIR) --run "$(BUS_PLAN_RUN)" > doc/bus_plan_slack.rst.new
	mv doc/bus_plan_slack.rst.new doc/bus_plan_slack.rst

# Measure the layout targets that sign-off does not judge
MEASURE_DIR := build/measure
MEASURE_SLICE_DB ?= build/gsu_slice/final.odb
MEASURE_TOP_DB ?= build/gsu/final.odb

# The top's floorplan is checked against its settings after the grid and scan stages
TOP_FLOORPLAN_DB ?= build/gsu/2_3_scan.odb

# Run a measurement into its report
# A run that ends without a verdict line fails, as when the database reader crashes.
# $(1): verdict prefix, $(2): report, $(3): script and arguments
define measure_layout
	@mkdir -p $(MEASURE_DIR)
	@set -o pipefail; $(ODB_PYTHON) $(3) 2>&1 | grep -v ORD-0039 | tee $(2); status=$$?; \
	  grep -q "^$(1): \(PASS\|FAIL\)" $(2) || { echo "$(1): FAIL, stopped without a verdict"; exit 1; }; \
	  exit $$status
endef

slice-utilization:
	$(call measure_layout,utilization,$(MEASURE_DIR)/slice_utilization.rpt,scripts/measure_utilization.py --odb $(MEASURE_SLICE_DB))

channel-widths:
	$(call measure_layout,channels,$(MEASURE_DIR)/channel_widths.rpt,scripts/measure_channels.py --odb $(MEASURE_TOP_DB))

slvt-share:
	$(call measure_layout,slvt,$(MEASURE_DIR)/slvt_share.rpt,scripts/measure_slvt.py --slice $(MEASURE_SLICE_DB) --top $(MEASURE_TOP_DB))

top-floorplan-check:
	$(call measure_layout,top floorplan,$(MEASURE_DIR)/top_floorplan.rpt,scripts/check_top_floorplan.py --odb $(TOP_FLOORPLAN_DB) --settings mk/top.mk)

# Clock-path slew is measured only where an SDC limits it, and none does
CLOCK_SLEW_SDCS ?= $(wildcard constraints/*.sdc)

clock-path-slew:
	@test -n "$(CLOCK_SLEW_SDCS)" || { echo "clock-path slew: FAIL, no SDC to read"; exit 1; }
	@found=$$(grep -l -- "set_max_transition.*-clock_path" $(CLOCK_SLEW_SDCS)); status=$$?; \
	  if [ $$status = 0 ]; then echo "clock-path slew: FAIL, $$found limit clock-path slew and no script measures it"; exit 1; fi; \
	  if [ $$status != 1 ]; then echo "clock-path slew: FAIL, cannot read $(CLOCK_SLEW_SDCS)"; exit 1; fi
	@echo "clock-path slew: N/A, no SDC of $(CLOCK_SLEW_SDCS) sets set_max_transition -clock_path"

# Everything from a clean checkout
# Each item runs even when an earlier one failed, with its log in build/signoff/logs.
SIGNOFF_DIR := build/signoff
SIGNOFF_ITEMS := slice_build top_build gsu_slice gsu scan_shift_slice scan_shift_top flat_timing insertion_skew \
  slice_utilization channel_widths slvt_share top_floorplan latency rate xprop clock_path_slew

signoff_command_slice_build = $(SUBMAKE) slice-place slice-gds slice-abstract
signoff_command_top_build = $(SUBMAKE) top-place top-grt top-gds
# The top's configuration reads the slice's report from build/gsu_slice/signoff-full.
# A release run passes SIGNOFF_RUN_FLAGS=--release, so that both verdicts come from this build.
SIGNOFF_RUN_FLAGS ?=
signoff_command_gsu_slice = $(SIGNOFF) run signoff/gsu_slice.toml --out build/gsu_slice/signoff-full $(SIGNOFF_RUN_FLAGS)
signoff_command_gsu = $(SIGNOFF) run signoff/gsu.toml --out build/gsu/signoff-full $(SIGNOFF_RUN_FLAGS)
signoff_command_scan_shift_slice = $(SUBMAKE) scan-shift-slice
signoff_command_scan_shift_top = $(SUBMAKE) scan-shift-top
signoff_command_flat_timing = $(SUBMAKE) flat-timing FLAT_TOP_STAGE=final
signoff_command_insertion_skew = $(SUBMAKE) insertion-skew FLAT_TOP_STAGE=final
signoff_command_slice_utilization = $(SUBMAKE) slice-utilization MEASURE_SLICE_DB=build/gsu_slice/final.odb
signoff_command_channel_widths = $(SUBMAKE) channel-widths MEASURE_TOP_DB=build/gsu/final.odb
signoff_command_slvt_share = $(SUBMAKE) slvt-share MEASURE_SLICE_DB=build/gsu_slice/final.odb MEASURE_TOP_DB=build/gsu/final.odb
signoff_command_top_floorplan = $(SUBMAKE) top-floorplan-check TOP_FLOORPLAN_DB=build/gsu/final.odb
signoff_command_latency = $(SUBMAKE) sim-latency
signoff_command_rate = $(SUBMAKE) sim-rate
signoff_command_xprop = $(SUBMAKE) sim-xprop
signoff_command_clock_path_slew = $(SUBMAKE) clock-path-slew

signoff:
	@rm -rf $(SIGNOFF_DIR)/logs $(SIGNOFF_DIR)/status $(SIGNOFF_DIR)/summary.txt
	@mkdir -p $(SIGNOFF_DIR)/logs $(SIGNOFF_DIR)/status
	$(foreach item,$(SIGNOFF_ITEMS),$(call signoff_step,$(item),$(signoff_command_$(item))))
	$(PYTHON) scripts/signoff_summary.py --dir $(SIGNOFF_DIR) --pending signoff/pending --items $(SIGNOFF_ITEMS)

# Run one item into its log and keep its exit status
# $(1): item, $(2): command
define signoff_step
	@echo "signoff: $(1) started"; \
	  ( $(2) ) > $(SIGNOFF_DIR)/logs/$(1).log 2>&1; \
	  echo $$? > $(SIGNOFF_DIR)/status/$(1); \
	  echo "signoff: $(1) exit $$(cat $(SIGNOFF_DIR)/status/$(1))"

endef

# Own checks on bad inputs
# Each case alters a copy of a check's input under build/checks/selftest, runs the check on it
# and expects it to fail with the line given. A case whose check passes, or fails for another
# reason, fails. The inputs are those that the checks read, and can be named as for the checks:
#   make check-selftest MEASURE_SLICE_DB=build/gsu_slice_run4/final.odb
# The simulations run on changed copies of the RTL and take most of the time.
SELFTEST_DIR := build/checks/selftest
SELFTEST_SLICE_PLACE ?= build/gsu_slice/3_place.odb
SELFTEST_CASES := utilization-high utilization-low channels slvt insertion flat-timing top-floorplan \
  slice-floorplan clock-path-slew scan-shift-slice scan-shift-top latency rate xprop \
  reservation-sweep reservation-clear reservation-token flat-reference bumps round-robin \
  premises-sweep premises-clear premises-token premises-token-clear handoff-source handoff-variable

.PHONY: check-selftest $(addprefix selftest-,$(SELFTEST_CASES))

check-selftest:
	@rm -rf $(SELFTEST_DIR)
	@status=0; $(SUBMAKE) -k $(addprefix selftest-,$(SELFTEST_CASES)) || status=1; \
	  if [ $$status = 0 ]; then echo "check selftest: PASS, every check failed on its bad input"; \
	  else echo "check selftest: FAIL"; fi; \
	  exit $$status

# Write an altered copy of a database
# $(1): database, $(2): copy, $(3): Tcl run on the loaded block ($$block)
define selftest_alter
	@test -f $(1) || { echo "check selftest: FAIL, missing $(1) to alter"; exit 1; }
	@mkdir -p $(dir $(2))
	@printf '%s\n' 'read_db $(1)' 'set block [ord::get_db_block]' '$(3)' 'write_db $(2)' > $(basename $(2))_alter.tcl
	@$(OPENROAD) $(basename $(2))_alter.tcl > $(basename $(2))_alter.log 2>&1 \
	  || { tail -n 5 $(basename $(2))_alter.log; echo "check selftest: FAIL, cannot write $(2)"; exit 1; }
endef

# Run a check on its bad input and expect it to fail with a line
# $(1): case, $(2): expected line (extended regular expression), $(3): command
define selftest_expect
	@mkdir -p $(SELFTEST_DIR)
	@echo "check selftest: $(1) started"
	@( $(3) ) > $(SELFTEST_DIR)/$(1).log 2>&1; status=$$?; \
	  line=$$(grep -m 1 -E -- '$(2)' $(SELFTEST_DIR)/$(1).log); \
	  if [ $$status = 0 ]; then echo "check selftest: FAIL, $(1) passed on its bad input, see $(SELFTEST_DIR)/$(1).log"; exit 1; fi; \
	  if [ -z "$$line" ]; then tail -n 5 $(SELFTEST_DIR)/$(1).log; \
	    echo "check selftest: FAIL, $(1) failed without the line '$(2)', see $(SELFTEST_DIR)/$(1).log"; exit 1; fi; \
	  echo "check selftest: $(1) failed as expected: $$line"
endef

# Add a third SRAM to the slice
selftest-utilization-high:
	$(call selftest_alter,$(MEASURE_SLICE_DB),$(SELFTEST_DIR)/utilization_high.odb,odb::dbInst_create $$block [[ord::get_db] findMaster fakeram_256x128] selftest_sram)
	$(call selftest_expect,utilization-high,^utilization: FAIL utilization [0-9.]+% is above 48.0%,\
	  $(SUBMAKE) slice-utilization MEASURE_SLICE_DB=$(SELFTEST_DIR)/utilization_high.odb MEASURE_DIR=$(SELFTEST_DIR)/utilization_high)

# Remove the slice's scan flops
selftest-utilization-low:
	$(call selftest_alter,$(MEASURE_SLICE_DB),$(SELFTEST_DIR)/utilization_low.odb,foreach inst [$$block getInsts] { if {[string match SDFH* [[$$inst getMaster] getName]]} { odb::dbInst_destroy $$inst } })
	$(call selftest_expect,utilization-low,^utilization: FAIL utilization [0-9.]+% is under 47.0%,\
	  $(SUBMAKE) slice-utilization MEASURE_SLICE_DB=$(SELFTEST_DIR)/utilization_low.odb MEASURE_DIR=$(SELFTEST_DIR)/utilization_low)

# Move one slice 3 um east
selftest-channels:
	$(call selftest_alter,$(TOP_FLOORPLAN_DB),$(SELFTEST_DIR)/channels.odb,set slice [$$block findInst u_slice_r0_c2]; $$slice setPlacementStatus PLACED; lassign [$$slice getLocation] x y; $$slice setLocation [expr {$$x + 3 * [$$block getDbUnitsPerMicron]}] $$y; $$slice setPlacementStatus FIRM)
	$(call selftest_expect,channels,^channels: FAIL channel r0_c1 to r0_c2 is [0-9.]+ um. over 12 um,\
	  $(SUBMAKE) channel-widths MEASURE_TOP_DB=$(SELFTEST_DIR)/channels.odb MEASURE_DIR=$(SELFTEST_DIR)/channels)

# Turn every LVT and RVT cell of the slice into its SLVT twin
selftest-slvt:
	$(call selftest_alter,$(MEASURE_SLICE_DB),$(SELFTEST_DIR)/slvt.odb,foreach inst [$$block getInsts] { if {[regsub {_ASAP7_75t_[LR]$$} [[$$inst getMaster] getName] _ASAP7_75t_SL name]} { set master [[ord::get_db] findMaster $$name]; if {$$master ne "NULL"} { $$inst swapMaster $$master } } })
	$(call selftest_expect,slvt,^slvt: FAIL SLVT is [0-9.]+% of the slice.s cells. over 28%,\
	  $(SUBMAKE) slvt-share MEASURE_SLICE_DB=$(SELFTEST_DIR)/slvt.odb MEASURE_TOP_DB=$(TOP_FLOORPLAN_DB) MEASURE_DIR=$(SELFTEST_DIR)/slvt)

# Move the first slice sink of the slow list to 700 ps
selftest-insertion:
	@test -f $(FLAT_DIR)/SS_shift/clock_arrivals.txt || { echo "check selftest: FAIL, missing $(FLAT_DIR)/SS_shift/clock_arrivals.txt"; exit 1; }
	@mkdir -p $(SELFTEST_DIR)/insertion/SS_shift $(SELFTEST_DIR)/insertion/FF_shift
	@awk '!done && $$1 ~ /^u_slice_r/ { $$3 = "700.0"; done = 1 } { print }' $(FLAT_DIR)/SS_shift/clock_arrivals.txt \
	  > $(SELFTEST_DIR)/insertion/SS_shift/clock_arrivals.txt
	@cp $(FLAT_DIR)/FF_shift/clock_arrivals.txt $(SELFTEST_DIR)/insertion/FF_shift/
	$(call selftest_expect,insertion,^insertion: FAIL 1 slice sinks are over 600 ps,\
	  $(SUBMAKE) insertion-skew FLAT_DIR=$(SELFTEST_DIR)/insertion)

# Name a slice SPEF that does not exist
selftest-flat-timing:
	$(call selftest_expect,flat-timing,flat_timing: ERROR missing input .*/missing\.spef,\
	  $(SUBMAKE) flat-timing FLAT_DIR=$(SELFTEST_DIR)/flat FLAT_SLICE_SPEF=$(SELFTEST_DIR)/missing.spef)

# Give the slice's database as the top's, which holds no slice to take the port reference beside
selftest-flat-reference:
	@test -f $(MEASURE_SLICE_DB) || { echo "check selftest: FAIL, missing $(MEASURE_SLICE_DB)"; exit 1; }
	$(call selftest_expect,flat-reference,the top holds 0 gsu_slice instances. not 8,\
	  $(SUBMAKE) $(SELFTEST_DIR)/flat_reference/SS_func/status FLAT_DIR=$(SELFTEST_DIR)/flat_reference FLAT_TOP_DB=$(MEASURE_SLICE_DB))

# Move one bump source of a copied configuration by 0.5 um
selftest-bumps:
	@test -f $(TOP_DIR)/bumps.toml || { echo "check selftest: FAIL, missing $(TOP_DIR)/bumps.toml"; exit 1; }
	@mkdir -p $(SELFTEST_DIR)
	@sed '0,/^  \["M9", \([0-9.]*\), \([0-9]*\)\.000\],$$/s//  ["M9", \1, \2.500],/' signoff/gsu.toml > $(SELFTEST_DIR)/bumps_gsu.toml
	@! cmp -s signoff/gsu.toml $(SELFTEST_DIR)/bumps_gsu.toml || { echo "check selftest: FAIL, no bump source to move in signoff/gsu.toml"; exit 1; }
	$(call selftest_expect,bumps,^failed: the power sources in .* differ from,\
	  $(PYTHON) scripts/power_sources.py check $(SELFTEST_DIR)/bumps_gsu.toml $(TOP_DIR)/bumps.toml)

# Turn a slice of row 1 to R0
selftest-top-floorplan:
	$(call selftest_alter,$(TOP_FLOORPLAN_DB),$(SELFTEST_DIR)/top_floorplan.odb,set slice [$$block findInst u_slice_r1_c0]; $$slice setPlacementStatus PLACED; $$slice setOrient R0; $$slice setPlacementStatus FIRM)
	$(call selftest_expect,top-floorplan,^top floorplan: FAIL u_slice_r1_c0 is R0. planned MX,\
	  $(SUBMAKE) top-floorplan-check TOP_FLOORPLAN_DB=$(SELFTEST_DIR)/top_floorplan.odb MEASURE_DIR=$(SELFTEST_DIR)/top_floorplan)

# Let the slice route signals on M7
selftest-slice-floorplan:
	@mkdir -p $(SELFTEST_DIR)
	@sed 's/export SIGNAL_LAYERS := .*/export SIGNAL_LAYERS := M2-M7/' mk/slice.mk > $(SELFTEST_DIR)/slice_layers.mk
	$(call selftest_expect,slice-floorplan,^FAIL SIGNAL_LAYERS M2-M7 leaves M1 to M6,\
	  $(ODB_PYTHON) scripts/check_floorplan.py --odb $(SELFTEST_SLICE_PLACE) --settings $(SELFTEST_DIR)/slice_layers.mk)

# Limit clock-path slew in a copy of the functional constraints
selftest-clock-path-slew:
	@mkdir -p $(SELFTEST_DIR)
	@cp constraints/gsu_func.sdc $(SELFTEST_DIR)/clock_slew.sdc
	@echo "set_max_transition -clock_path 0.060 [get_clocks clk]" >> $(SELFTEST_DIR)/clock_slew.sdc
	$(call selftest_expect,clock-path-slew,^clock-path slew: FAIL. .*clock_slew.sdc limit clock-path slew,\
	  $(SUBMAKE) clock-path-slew CLOCK_SLEW_SDCS=$(SELFTEST_DIR)/clock_slew.sdc)

# Tie the scan input of the first flop in a netlist low
# $(1): netlist, $(2): copy
define selftest_cut_chain
	@test -f $(1) || { echo "check selftest: FAIL, missing $(1)"; exit 1; }
	@mkdir -p $(dir $(2))
	@sed "0,/\.SI([^)]*)/s//.SI(1'b0)/" $(1) > $(2)
	@grep -q "\.SI(1'b0)" $(2) || { echo "check selftest: FAIL, no scan input to tie in $(1)"; exit 1; }
endef

selftest-scan-shift-slice:
	$(call selftest_cut_chain,$(SCAN_SLICE_NETLIST),$(SELFTEST_DIR)/scan_slice_cut.v)
	$(call selftest_expect,scan-shift-slice,^scan shift: FAIL. 1 of 2 slice chains failed,\
	  $(SUBMAKE) scan-shift-slice SCAN_SLICE_NETLIST=$(SELFTEST_DIR)/scan_slice_cut.v SCAN_DIR=$(SELFTEST_DIR)/scan)

selftest-scan-shift-top:
	$(call selftest_cut_chain,$(SCAN_TOP_NETLIST),$(SELFTEST_DIR)/scan_top_cut.v)
	$(call selftest_expect,scan-shift-top,^scan shift: FAIL. 1 of 16 top chains failed,\
	  $(SUBMAKE) scan-shift-top SCAN_TOP_NETLIST=$(SELFTEST_DIR)/scan_top_cut.v SCAN_DIR=$(SELFTEST_DIR)/scan)

# Copy the RTL, the benches and the tests, which find the RTL beside them
# $(1): folder
define selftest_tree
	@rm -rf $(1)
	@mkdir -p $(1)
	@cp -r rtl tb tests $(1)/
endef

# Put three feedthrough stations in series wherever the slice has one
# Two in series still leave depth 6 at 4,000 rows per 1,000 cycles, as the credit loop allows.
# $(1): folder of the copy
define selftest_stations
	@sed -i 's/^module slice_station #(/module slice_station_stage #(/' $(1)/rtl/slice_station.sv
	@grep -q "^module slice_station_stage" $(1)/rtl/slice_station.sv \
	  || { echo "check selftest: FAIL, no module slice_station to rename in rtl/slice_station.sv"; exit 1; }
	@printf '%s\n' 'module slice_station #(parameter int DATA_BITS = 64) (' \
	  '  input logic clk, input logic reset, input logic scan_en, input logic in_valid,' \
	  '  input logic [DATA_BITS-1:0] in_data, output logic out_valid, output logic [DATA_BITS-1:0] out_data);' \
	  '  logic [3:0] valid;' '  logic [3:0][DATA_BITS-1:0] data;' \
	  '  assign valid[0] = in_valid;' '  assign data[0] = in_data;' \
	  '  for (genvar stage = 0; stage < 3; stage++) begin : g_stage' \
	  '    slice_station_stage #(.DATA_BITS(DATA_BITS)) u_stage (.clk, .reset, .scan_en,' \
	  '      .in_valid(valid[stage]), .in_data(data[stage]), .out_valid(valid[stage + 1]), .out_data(data[stage + 1]));' \
	  '  end' '  assign out_valid = valid[3];' '  assign out_data = data[3];' \
	  'endmodule' > $(1)/rtl/slice_station_series.sv
endef

selftest-latency:
	$(call selftest_tree,$(SELFTEST_DIR)/latency_tree)
	$(call selftest_stations,$(SELFTEST_DIR)/latency_tree)
	$(call selftest_expect,latency,^latency: slice [0-9]+ row latency [0-9]+. expected,\
	  $(PYTHON) $(SELFTEST_DIR)/latency_tree/tests/latency/run_latency.py)

selftest-rate:
	$(call selftest_tree,$(SELFTEST_DIR)/rate_tree)
	$(call selftest_stations,$(SELFTEST_DIR)/rate_tree)
	$(call selftest_expect,rate,rows per 1000 cycles. below 3960,\
	  $(PYTHON) $(SELFTEST_DIR)/rate_tree/tests/rate/run_rate.py)

# Take the reset out of the valid flags of every top register slice
selftest-xprop:
	$(call selftest_tree,$(SELFTEST_DIR)/xprop_tree)
	@sed -i "0,/^    if (!reset_n) begin/s//    if (1'b0) begin/" $(SELFTEST_DIR)/xprop_tree/rtl/top_register_slice.sv
	@! cmp -s rtl/top_register_slice.sv $(SELFTEST_DIR)/xprop_tree/rtl/top_register_slice.sv \
	  || { echo "check selftest: FAIL, no reset to take out of rtl/top_register_slice.sv"; exit 1; }
	$(call selftest_expect,xprop,^XPROP X cycle [0-9]+ m_axis_tvalid 0 is x,\
	  $(PYTHON) $(SELFTEST_DIR)/xprop_tree/tests/xprop/run_xprop.py)

# Change one line of a copied RTL file, and fail where it stays the same
# $(1): tree, $(2): file under rtl/, $(3): sed expression
define selftest_edit
	@sed -i '$(3)' $(1)/rtl/$(2)
	@! cmp -s rtl/$(2) $(1)/rtl/$(2) || { echo "check selftest: FAIL, '$(3)' left rtl/$(2) as it was"; exit 1; }
endef

# Let the sweep issue on every cycle
selftest-reservation-sweep:
	$(call selftest_tree,$(SELFTEST_DIR)/reservation_sweep_tree)
	$(call selftest_edit,$(SELFTEST_DIR)/reservation_sweep_tree,slice_control.sv,s/^  assign issue_slot = !read_cycle;/  assign issue_slot = !read_cycle || state == SWEEP;/)
	$(call selftest_expect,reservation-sweep,MISS cycle [0-9]+: read stage loaded again while its last load is still valid,\
	  $(PYTHON) $(SELFTEST_DIR)/reservation_sweep_tree/tests/reservation/run_reservation.py --build $(SELFTEST_DIR)/reservation_sweep)

# Write the sum back where the sweep writes zero
selftest-reservation-clear:
	$(call selftest_tree,$(SELFTEST_DIR)/reservation_clear_tree)
	$(call selftest_edit,$(SELFTEST_DIR)/reservation_clear_tree,slice_pipeline.sv,s/^      write_clear <= data_sweep;/      write_clear <= !data_valid;/)
	$(call selftest_expect,reservation-clear,MISS cycle [0-9]+: token slot on record 0. which is not cleared,\
	  $(PYTHON) $(SELFTEST_DIR)/reservation_clear_tree/tests/reservation/run_reservation.py --build $(SELFTEST_DIR)/reservation_clear)

# Pop a row in the token slot itself
selftest-reservation-token:
	$(call selftest_tree,$(SELFTEST_DIR)/reservation_token_tree)
	$(call selftest_edit,$(SELFTEST_DIR)/reservation_token_tree,slice_control.sv,s/^  assign pop = state == ACCUMULATE /  assign pop = (state == ACCUMULATE || sweep_valid \&\& sweep_token) /)
	$(call selftest_expect,reservation-token,MISS cycle [0-9]+: update in the read or memory stage behind the token slot,\
	  $(PYTHON) $(SELFTEST_DIR)/reservation_token_tree/tests/reservation/run_reservation.py --build $(SELFTEST_DIR)/reservation_token)

# Prove the pipeline premises on the copies of the reservation cases, and on one more
# Each copy fails at the first premise that it breaks: two loads in the read stage, a sweep write
# that is not a clear, an update behind the token slot, or a token slot that would write without
# clearing.
selftest-premises-sweep:
	$(call selftest_tree,$(SELFTEST_DIR)/premises_sweep_tree)
	$(call selftest_edit,$(SELFTEST_DIR)/premises_sweep_tree,slice_control.sv,s/^  assign issue_slot = !read_cycle;/  assign issue_slot = !read_cycle || state == SWEEP;/)
	$(call selftest_expect,premises-sweep,PREMISES FAIL: .*read_stage_single_load fails at step [0-9]+,\
	  $(PYTHON) $(SELFTEST_DIR)/premises_sweep_tree/tests/premises/run_premises.py --build $(SELFTEST_DIR)/premises_sweep)

selftest-premises-clear:
	$(call selftest_tree,$(SELFTEST_DIR)/premises_clear_tree)
	$(call selftest_edit,$(SELFTEST_DIR)/premises_clear_tree,slice_pipeline.sv,s/^      write_clear <= data_sweep;/      write_clear <= !data_valid;/)
	$(call selftest_expect,premises-clear,PREMISES FAIL: .*sweep_stages_clear fails at step [0-9]+,\
	  $(PYTHON) $(SELFTEST_DIR)/premises_clear_tree/tests/premises/run_premises.py --build $(SELFTEST_DIR)/premises_clear)

selftest-premises-token:
	$(call selftest_tree,$(SELFTEST_DIR)/premises_token_tree)
	$(call selftest_edit,$(SELFTEST_DIR)/premises_token_tree,slice_control.sv,s/^  assign pop = state == ACCUMULATE /  assign pop = (state == ACCUMULATE || sweep_valid \&\& sweep_token) /)
	$(call selftest_expect,premises-token,PREMISES FAIL: .*token_stages_empty fails at step [0-9]+,\
	  $(PYTHON) $(SELFTEST_DIR)/premises_token_tree/tests/premises/run_premises.py --build $(SELFTEST_DIR)/premises_token)

selftest-premises-token-clear:
	$(call selftest_tree,$(SELFTEST_DIR)/premises_token_clear_tree)
	$(call selftest_edit,$(SELFTEST_DIR)/premises_token_clear_tree,slice_pipeline.sv,s/^      write_clear <= data_sweep;/      write_clear <= data_sweep \&\& !data_token;/)
	$(call selftest_expect,premises-token-clear,PREMISES FAIL: token_write_clear fails at step [0-9]+,\
	  $(PYTHON) $(SELFTEST_DIR)/premises_token_clear_tree/tests/premises/run_premises.py --build $(SELFTEST_DIR)/premises_token_clear)

# Keep the merge's turn at slice 0, and build the top bench on that copy with the plain-write macros
# The bench passes when its last line before Verilator's report is BENCH PASS, with no BENCH FAIL.
SELFTEST_BENCH_FILES := rtl/gsu_pkg.sv rtl/clock_gate.sv rtl/sram_256x128.sv rtl/sram_256x64.sv rtl/slice_*.sv \
  rtl/gsu_slice.sv rtl/top_*.sv rtl/gsu.sv tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v tb/gsu_tb.sv \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
selftest-round-robin:
	$(call selftest_tree,$(SELFTEST_DIR)/round_robin_tree)
	$(call selftest_edit,$(SELFTEST_DIR)/round_robin_tree,top_merge.sv,s/^            turn <= pick + 3.d1;/            turn <= turn;/)
	@echo "check selftest: round-robin building the top bench"
	@cd $(SELFTEST_DIR)/round_robin_tree && env TMPDIR=/tmp verilator --binary --timing -j 4 --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style --top-module gsu_tb -Itb --Mdir obj -o bench $(SELFTEST_BENCH_FILES) > build.log 2>&1 \
	  || { tail -n 5 build.log; echo "check selftest: FAIL, cannot build the top bench in $(SELFTEST_DIR)/round_robin_tree"; exit 1; }
	$(call selftest_expect,round-robin,slice [0-9]+ passed over for [0-9]+ groups of other slices,\
	  cd $(SELFTEST_DIR)/round_robin_tree && timeout 600 obj/bench +test=round_robin +period_ns=0.8889 > bench.log 2>&1; \
	  cat bench.log; ! grep -q 'BENCH FAIL' bench.log && grep -v '^- ' bench.log | tail -n 1 | grep -q '^BENCH PASS')

# Put Tcl back into a copy of the slice's functional hand-off SDC at SS
# $(1): case, $(2): sed expression, $(3): expected line
define selftest_handoff_sdc
	@test -f $(HANDOFF_DIR)/sdc/gsu_slice_func_SS.sdc || { echo "check selftest: FAIL, missing $(HANDOFF_DIR)/sdc/gsu_slice_func_SS.sdc"; exit 1; }
	@mkdir -p $(SELFTEST_DIR)
	@sed '$(2)' $(HANDOFF_DIR)/sdc/gsu_slice_func_SS.sdc > $(SELFTEST_DIR)/$(1).sdc
	@! cmp -s $(HANDOFF_DIR)/sdc/gsu_slice_func_SS.sdc $(SELFTEST_DIR)/$(1).sdc || { echo "check selftest: FAIL, '$(2)' left the SDC as it was"; exit 1; }
	$(call selftest_expect,$(1),$(3),$(call handoff_check_command,gsu_slice,func,SS,$(SELFTEST_DIR)/$(1).sdc,$(SELFTEST_DIR)/$(1)))
endef

# Source the sign-off helper again
selftest-handoff-source:
	$(call selftest_handoff_sdc,handoff-source,2a source /opt/signoff/sdc.tcl,^handoff_check: ERROR .*line 3 sources a file)

# Take the output load from a variable that nothing sets
selftest-handoff-variable:
	$(call selftest_handoff_sdc,handoff-variable,s/^set_load 5 /set_load $$::port_load /,^handoff_check: ERROR .*reads the variable ::port_load)

.DEFAULT_GOAL := $(signoff_goal)
