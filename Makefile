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
include tools/eco.mk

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
# The README's picture is this file, copied to doc/images/layout.png from a sign-off run's build.
picture: $(BUILD)/final/layout.png

$(BUILD)/final/layout.png: $(BUILD)/final/final.def flow/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ \
	  openroad -no_init -threads 1 -exit flow/layout_picture.tcl > $(@D)/layout_picture.log 2>&1 \
	  || (tail -20 $(@D)/layout_picture.log; exit 1)

ci: model-test signoff-function place early check-floorplan check-final equivalence scan-shift

# Every own check runs even when an earlier one fails, and the command runs last. The picture and the path
# record are rewritten from the final layout, so a changed layout shows as a change to runs/final-paths.rst.
signoff: final handoff picture path-report
	status=0; \
	for check in clock-report check-pins check-utilization vt-mix scan-shift equivalence; do \
	  $(MAKE) --no-print-directory $$check || { echo "own check $$check FAILED"; status=1; }; \
	done; \
	signoff run $(CONFIG) || status=1; \
	exit $$status

# PATH REPORT
# The limiting paths of the layout under check (CHECK_STAGE), timed in openroad on its extraction like the
# clock check, one corner and mode a session. It reads the layout and the views as they stand and writes only
# its folder and its record. With -o on the DEF and the views, make leaves the stages behind them alone.
.PHONY: path-report
PATH_TIMER := openroad
PATHS := $(CHECK_OUT)/paths
PATH_RECORD_final := runs/final-paths.rst
PATH_RECORD_eco := runs/eco-paths.rst
PATH_RECORD := $(PATH_RECORD_$(CHECK_STAGE))
PATH_SESSIONS := SS:func:max FF:func:min FF:shift:min

path-report: $(CHECK_DEF) $(CHECK_SPEF) $(BUILD)/timing_views/views.tcl
	$(if $(PATH_RECORD),,$(error no path record is kept for the $(CHECK_STAGE) stage))
	rm -rf $(PATHS) && mkdir -p $(PATHS)
	for session in $(PATH_SESSIONS); do \
	  IFS=: read corner mode check <<< "$$session"; \
	  out=$(PATHS)/$${corner}_$$mode; mkdir -p $$out; \
	  PATH_VIEWS=$(BUILD)/timing_views/views.tcl PATH_CORNER=$$corner PATH_DEF=$< PATH_SPEF=$(CHECK_SPEF) \
	    PATH_SDC=constraints/$$mode.sdc PATH_OUT=$$out PATH_CHECK=$$check \
	    $(PATH_TIMER) -no_init -threads 1 -exit flow/path_report.tcl > $$out/log.txt 2>&1 \
	    || { tail -20 $$out/log.txt; echo "path-report: the $$corner $$mode session failed"; exit 1; }; \
	done
	$(PYTHON) flow/path_report.py $(PATHS) --out $(PATH_RECORD)
