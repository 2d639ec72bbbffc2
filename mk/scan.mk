# Scan shift simulation

include mk/common.mk
scan_goal := $(.DEFAULT_GOAL)

SCAN_DIR := build/scan
SCAN_SLICE_NETLIST ?= build/gsu_slice/final.v
SCAN_SLICE_REPORT ?= build/gsu_slice/reports/scan_chains.rpt
SCAN_TOP_NETLIST ?= build/gsu/final.v
SCAN_TOP_REPORT ?= build/gsu/reports/scan_chains.rpt
SCAN_SHIFT := $(PYTHON) tests/scan_shift/run_scan_shift.py

.PHONY: scan-shift-slice scan-shift-top

# Shift both slice chains
scan-shift-slice:
	$(SCAN_SHIFT) slice --netlist $(SCAN_SLICE_NETLIST) --report $(SCAN_SLICE_REPORT) --out $(SCAN_DIR)/slice

# Shift all sixteen chains of the top, through the slice netlist in each of its eight copies.
# A netlist under build/scan is written here first, for example the placed top:
#   make scan-shift-top SCAN_TOP_NETLIST=build/scan/gsu_place.v
scan-shift-top: $(filter $(SCAN_DIR)/%,$(SCAN_TOP_NETLIST))
	$(SCAN_SHIFT) top --netlist $(SCAN_TOP_NETLIST) --report $(SCAN_TOP_REPORT) \
	  --slice-netlist $(SCAN_SLICE_NETLIST) --slice-report $(SCAN_SLICE_REPORT) --out $(SCAN_DIR)/top

# Write the placed top as a netlist, every time.
# The database is not a prerequisite, so that this never starts the top's placement.
$(SCAN_DIR)/gsu_place.v: FORCE
	@test -f build/gsu/3_place.odb || { echo "scan shift: FAIL, missing build/gsu/3_place.odb"; exit 1; }
	@mkdir -p $(dir $@)
	SCAN_DATABASE=build/gsu/3_place.odb SCAN_NETLIST=$@ $(OPENROAD) tests/scan_shift/write_netlist.tcl

.DEFAULT_GOAL := $(scan_goal)
