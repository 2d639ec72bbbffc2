# Sucrose-GSU build

SHELL := /bin/bash
.DEFAULT_GOAL := help
export TMPDIR := /tmp

SIGNOFF ?= signoff

include $(sort $(wildcard mk/*.mk))

.PHONY: help bench bench-slice bench-top early ci signoff

help:
	@echo "make ci           checks run on every landing (see README)"
	@echo "make bench        sign-off function checks of both levels (lock, design, bench)"
	@echo "make model        Murphi models of the link and the record pipeline"
	@echo "make slice-place  slice flow through placement"
	@echo "make top-floorplan-check  top floorplan against mk/top.mk (after make top-floorplan)"
	@echo "make check-selftest  own checks on bad inputs, each expected to fail"
	@echo "make signoff      every level from RTL to GDS, then sign-off (hours)"

# Sign-off function checks, each level in its own folder
bench: bench-slice bench-top

bench-slice:
	$(SIGNOFF) run signoff/gsu_slice.toml --only lock,design,bench --out build/ci/gsu_slice-bench

bench-top:
	$(SIGNOFF) run signoff/gsu.toml --only lock,design,bench --out build/ci/gsu-bench

# Landing checks: function checks and the slice flow to placement run side by side
CI_DIR := build/ci

ci:
	$(MAKE) -j3 --output-sync=target ci-function ci-own ci-flow
	@echo "ci: every landing check passed"

ci-function:
	$(SIGNOFF) run signoff/gsu_slice.toml --only lock,design,bench,mutants,coverage --out $(CI_DIR)/gsu_slice-function
	$(SIGNOFF) run signoff/gsu.toml --only lock,design,bench,mutants,coverage --out $(CI_DIR)/gsu-function

ci-own: model-test sim-xprop sim-latency sim-reservation prove-premises

# The top is synthesized and floorplanned against the slice views written from its global
# route, to keep CI short
ci-flow: slice-place
	$(SIGNOFF) run signoff/gsu_slice.toml --early build/gsu_slice/3_place.odb --out $(CI_DIR)/gsu_slice-early
	$(MAKE) slice-abstract SLICE_ABSTRACT_SOURCE=5_grt
	$(MAKE) top-synth SLICE_ABSTRACT_SOURCE=5_grt
	$(SIGNOFF) run signoff/gsu.toml --early build/gsu/synth.v --out $(CI_DIR)/gsu-early
	$(MAKE) top-floorplan
	$(MAKE) top-floorplan-check

.PHONY: ci ci-function ci-own ci-flow

# Layout picture for the README, made from the placed top
doc/images/gsu_place.png: build/gsu/top_place.png
	mkdir -p doc/images
	convert $< -resize 800x400 -colors 32 $@

# Layout picture of the routed slice, for the specification
doc/images/gsu_slice_final.png: build/gsu_slice/slice_final.png
	mkdir -p doc/images
	convert $< -resize 600x600 -colors 32 $@

# Layout picture of the routed top
doc/images/gsu_final.png: build/gsu/top_final.png
	mkdir -p doc/images
	convert $< -resize 800x420 -colors 32 $@

doc-images: doc/images/gsu_place.png doc/images/gsu_slice_final.png doc/images/gsu_final.png

.PHONY: doc-images
