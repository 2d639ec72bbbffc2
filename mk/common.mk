# Flow tools and stage stamps

ifndef FLOW_COMMON_MK
FLOW_COMMON_MK := 1
common_goal := $(.DEFAULT_GOAL)

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export FLOW_DIR := $(CURDIR)/flow
export TMPDIR := /tmp

# Pin the thread count so that runs repeat exactly
THREADS := 8
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
YOSYS := yosys
PYTHON := python3
STAMP := $(PYTHON) scripts/stamp.py

.PHONY: FORCE
FORCE:

# Rewrite a stamp when the content of its inputs or its settings change.
# The stamp rule runs every time, but the file changes only with the hash, so
# a stage that depends on it is redone only when its inputs really changed.
# $(1): input files, $(2): names of exported settings
define stamp_recipe
	@$(STAMP) $@ --files $(1) --settings $(2)
endef

# Run a tool into a log and fail with its status
# $(1): log file, $(2): command
define run_logged
	@mkdir -p $(dir $(1))
	@echo "running $(notdir $(1:.log=))"
	@set -o pipefail; $(2) 2>&1 | tee $(1) > /dev/null || { tail -n 30 $(1); echo "failed: see $(1)"; exit 1; }
	@grep -h "^ERROR\|^\[ERROR" $(1) && { echo "failed: errors in $(1)"; exit 1; } || true
endef

.DEFAULT_GOAL := $(common_goal)
endif
