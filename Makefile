# tephra-ebuf build
SHELL := /bin/bash
.SHELLFLAGS := -euo pipefail -c
BUILD := build
CONFIG := signoff/tephra_ebuf.toml
PYTHON ?= python3

.PHONY: all ci model model-test cases signoff-function early check-floorplan signoff picture

all: place

# TOOL-SPECIFIC STAGES
include tools/flow.mk
include tools/sim.mk
include tools/check.mk

# REFERENCE MODEL AND PROTOCOL MODELS
model-test:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py' -v

cases:
	$(PYTHON) model/generate_cases.py

model:
	bash model/protocol/run.sh

# SIGN-OFF GROUPS USED ON EVERY LANDING
signoff-function: kit
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/function

early: place
	signoff run $(CONFIG) --early $(BUILD)/place/placed.def --out $(BUILD)/signoff/early

check-floorplan: place
	$(PYTHON) flow/check_floorplan.py $(BUILD)/place/placed.def

# LAYOUT PICTURE OF THE FINAL DATABASE
# The README's picture is this file, copied to doc/images/layout.png after a sign-off run.
picture: $(BUILD)/final/layout.png

$(BUILD)/final/layout.png: $(BUILD)/final/final.def flow/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ \
	  openroad -no_init -threads 1 -exit flow/layout_picture.tcl > $(@D)/layout_picture.log 2>&1 \
	  || (tail -20 $(@D)/layout_picture.log; exit 1)

ci: model-test signoff-function place early check-floorplan check-final eqcheck scan-shift

# Every own check runs even when an earlier one fails, and the command runs last.
signoff: final handoff
	status=0; \
	for check in clock-report check-pins check-utilization vt-mix scan-shift eqcheck; do \
	  $(MAKE) --no-print-directory $$check || { echo "own check $$check FAILED"; status=1; }; \
	done; \
	signoff run $(CONFIG) || status=1; \
	exit $$status
