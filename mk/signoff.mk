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
FLAT_TOP_STAGE ?= final
FLAT_SLICE_NETLIST ?= build/gsu_slice/final.v
FLAT_SLICE_SPEF ?= build/gsu_slice/final.spef
ifeq ($(FLAT_TOP_STAGE),final)
FLAT_TOP_NETLIST := build/gsu/final.v
FLAT_TOP_SPEF := build/gsu/final.spef
else
FLAT_TOP_NETLIST := $(FLAT_DIR)/trial/gsu.v
FLAT_TOP_SPEF := $(FLAT_DIR)/trial/gsu.spef
endif
FLAT_INPUTS := $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_SLICE_NETLIST) $(FLAT_SLICE_SPEF)
FLAT_SESSIONS := SS_func FF_func SS_shift FF_shift
FLAT_STATUS := $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session)/status)

# Write the trial views of the top, every time.
# The database is not a prerequisite, so that this never starts the top's flow.
$(FLAT_DIR)/trial/gsu.v $(FLAT_DIR)/trial/gsu.spef &: FORCE
	@test -f build/gsu/$(FLAT_TOP_STAGE).odb || { echo "flat timing: FAIL, missing build/gsu/$(FLAT_TOP_STAGE).odb"; exit 1; }
	$(call run_logged,$(FLAT_DIR)/trial/top_views.log,env DESIGN=gsu BUILD_DIR=$(abspath $(FLAT_DIR)/trial) \
	  TOP_DIR=build/gsu FLAT_TOP_STAGE=$(FLAT_TOP_STAGE) FLAT_VIEW_DIR=$(FLAT_DIR)/trial MACROS= VT_LIST="LVT RVT SLVT" \
	  EXTRA_LEFS=$(abspath build/gsu_slice/abstract/gsu_slice.lef) \
	  EXTRA_LIBS=$(abspath build/gsu_slice/abstract)/gsu_slice_%CORNER%.lib \
	  SDC_FILE=$(abspath constraints/gsu_func.sdc) $(OPENROAD) flow/flat/top_views.tcl)

# Time one corner and mode, every time, and keep its verdict.
# A session that stops without a verdict fails here, and its status is left unwritten.
$(FLAT_DIR)/%/status: FORCE
	@rm -f $@
	@mkdir -p $(dir $@)
	@echo "flat timing: $* started"
	@env FLAT_CORNER=$(word 1,$(subst _, ,$*)) FLAT_MODE=$(word 2,$(subst _, ,$*)) FLAT_OUT=$(FLAT_DIR)/$* \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) \
	  FLAT_SDC=constraints/gsu_$(word 2,$(subst _, ,$*)).sdc \
	  $(STA) flow/flat/flat_timing.tcl > $(FLAT_DIR)/$*.log 2>&1; \
	  status=$$?; \
	  grep -q "^flat_timing: \(PASS\|FAIL\) " $(FLAT_DIR)/$*.log || { tail -n 20 $(FLAT_DIR)/$*.log; echo "flat timing: $* stopped without a verdict, see $(FLAT_DIR)/$*.log"; exit 1; }; \
	  echo $$status > $@; \
	  echo "flat timing: $* done"

.PHONY: flat-timing insertion-skew slice-utilization channel-widths slvt-share clock-path-slew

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

# Measure the layout targets that sign-off does not judge
MEASURE_DIR := build/measure
MEASURE_SLICE_DB ?= build/gsu_slice/final.odb
MEASURE_TOP_DB ?= build/gsu/final.odb

slice-utilization:
	@mkdir -p $(MEASURE_DIR)
	@set -o pipefail; $(ODB_PYTHON) scripts/measure_utilization.py --odb $(MEASURE_SLICE_DB) 2>&1 \
	  | grep -v ORD-0039 | tee $(MEASURE_DIR)/slice_utilization.rpt

channel-widths:
	@mkdir -p $(MEASURE_DIR)
	@set -o pipefail; $(ODB_PYTHON) scripts/measure_channels.py --odb $(MEASURE_TOP_DB) 2>&1 \
	  | grep -v ORD-0039 | tee $(MEASURE_DIR)/channel_widths.rpt

slvt-share:
	@mkdir -p $(MEASURE_DIR)
	@set -o pipefail; $(ODB_PYTHON) scripts/measure_slvt.py --slice $(MEASURE_SLICE_DB) --top $(MEASURE_TOP_DB) 2>&1 \
	  | grep -v ORD-0039 | tee $(MEASURE_DIR)/slvt_share.rpt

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
  slice_utilization channel_widths slvt_share latency clock_path_slew

signoff_command_slice_build = $(SUBMAKE) slice-place slice-gds slice-abstract
signoff_command_top_build = $(SUBMAKE) top-place top-grt top-gds
# The top's configuration reads the slice's report from build/gsu_slice/signoff-full
signoff_command_gsu_slice = $(SIGNOFF) run signoff/gsu_slice.toml --out build/gsu_slice/signoff-full
signoff_command_gsu = $(SIGNOFF) run signoff/gsu.toml --out build/gsu/signoff-full
signoff_command_scan_shift_slice = $(SUBMAKE) scan-shift-slice
signoff_command_scan_shift_top = $(SUBMAKE) scan-shift-top
signoff_command_flat_timing = $(SUBMAKE) flat-timing FLAT_TOP_STAGE=final
signoff_command_insertion_skew = $(SUBMAKE) insertion-skew FLAT_TOP_STAGE=final
signoff_command_slice_utilization = $(SUBMAKE) slice-utilization MEASURE_SLICE_DB=build/gsu_slice/final.odb
signoff_command_channel_widths = $(SUBMAKE) channel-widths MEASURE_TOP_DB=build/gsu/final.odb
signoff_command_slvt_share = $(SUBMAKE) slvt-share MEASURE_SLICE_DB=build/gsu_slice/final.odb MEASURE_TOP_DB=build/gsu/final.odb
signoff_command_latency = $(SUBMAKE) sim-latency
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

.DEFAULT_GOAL := $(signoff_goal)
