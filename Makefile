# tephra-ebuf build
SHELL := /bin/bash
.SHELLFLAGS := -euo pipefail -c
BUILD := build
CONFIG := signoff/tephra_ebuf.toml
ECO_CONFIG := signoff/tephra_ebuf_eco1.toml
ECO2_CONFIG := signoff/tephra_ebuf_eco2.toml
ECO3_CONFIG := signoff/tephra_ebuf_eco3.toml
PYTHON ?= python3

# Own checks of every layout. Set before the included files, which build their own lists from it.
OWN_CHECKS := clock-report check-pins check-utilization vt-mix scan-shift equivalence

.PHONY: all ci ci-release ci-grade ci-compact signoff-compact compact-handoff signoff-grade grade-handoff ci-eco ci-eco2 ci-eco3 ci-eco-checks check-spares model model-test cases signoff-function early check-floorplan signoff signoff-stage picture

all: place

# TOOL-SPECIFIC STAGES
include tools/flow.mk
include tools/sim.mk
include tools/check.mk
include tools/eco.mk
include tools/eco2.mk
include tools/eco2_bench.mk
include tools/mutant_formal.mk
include tools/eco3.mk
include tools/grade.mk
include tools/grade_unit.mk
include tools/grade_formal.mk
include tools/compact.mk
include tools/rev.mk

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

# LAYOUT PICTURE OF THE CHECKED LAYOUT
# The pictures under doc/images are this file, copied from a sign-off run's build of each layout.
picture: $(CHECK_LAYOUT)/layout.png

$(CHECK_LAYOUT)/layout.png: $(CHECK_DEF) flow/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ \
	  openroad -no_init -threads 1 -exit flow/layout_picture.tcl > $(@D)/layout_picture.log 2>&1 \
	  || (tail -20 $(@D)/layout_picture.log; exit 1)

# The function groups, the grade's part, the derivative's part and the 1.11 GHz revision's part need no release
# layout, so they start with the kit and run beside the release chain, each on a thread count of its own and with
# its own log. All must pass. The grade's patched copy, which the grade's and the derivative's layouts read, is
# made before they start. The derivative's netlist is then held to the grade's.
CI_SIDE_JOBS := function grade compact rev
CI_SIDE_TARGET_function := signoff-function
CI_SIDE_TARGET_grade := ci-grade
CI_SIDE_TARGET_compact := ci-compact
CI_SIDE_TARGET_rev := ci-rev

ci: kit synth grade-src
	mkdir -p $(BUILD)/logs
	status=0; pids=""; \
	$(foreach job,$(CI_SIDE_JOBS),$(MAKE) --no-print-directory $(CI_SIDE_TARGET_$(job)) > $(BUILD)/logs/ci-$(job).log 2>&1 & \
	  pids="$$pids $$!";) \
	$(MAKE) --no-print-directory ci-release || status=1; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for job in $(CI_SIDE_JOBS); do echo "== ci-$$job"; cat $(BUILD)/logs/ci-$$job.log; done; \
	$(MAKE) --no-print-directory compact-same-netlist check-release-defs compact-own-checks || status=1; \
	exit $$status

# RELEASED LAYOUTS
# The final DEFs of releases 1.0 to 1.4, 2.1 and 3.1, as make rebuilds them, against the checksums of their
# release records. Releases 2.0 and 3.0 are rebuilt at their own commits.
RELEASE_DEFS := runs/release-1.rst=$(BUILD)/final/final.def runs/release-1.1.rst=$(ECO)/final/final.def \
  runs/release-1.2.rst=$(ECO2)/final/final.def runs/release-1.3.rst=$(ECO3)/final/final.def \
  runs/release-1.4.rst=$(REV_FLOW)/final/final.def runs/release-2.1.rst=$(GRADE_FLOW)/final/final.def \
  runs/release-3.1.rst=$(COMPACT_FLOW)/final/final.def

.PHONY: check-release-defs
check-release-defs:
	$(PYTHON) flow/check_release_defs.py $(RELEASE_DEFS)

ci-release: model-test place early check-floorplan check-final equivalence scan-shift ci-eco ci-eco2 \
  ci-eco3 ci-eco-checks check-grade-spare-grid ci-xcheck

# The ECO on the routed database of the flow above, held to the patched RTL. Its bench runs on ECO 3's
# configuration, whose bench holds every trial of ECO 1's.
ci-eco: eco check-eco-route $(ECO)/design.json $(ECO)/synth/tephra_ebuf.v
	$(MAKE) --no-print-directory CHECK_STAGE=eco equivalence

# The spare cells on the ECO's routed database, held to the same patched RTL and the spare plan, and the
# proofs of the surviving mutants. The early checks of their configuration run in ci-eco-checks.
ci-eco2: eco2 check-eco2-route $(ECO2)/design.json mutant-proofs
	$(MAKE) --no-print-directory CHECK_STAGE=eco2 equivalence
	$(MAKE) --no-print-directory CHECK_STAGE=eco2 check-spares

# The metal-only change on ECO 2's database, held to the twice-patched RTL, with the spare check against its
# list of used spares.
ci-eco3: eco3 check-eco3-route eco3-layers $(ECO3)/design.json $(ECO3)/synth/tephra_ebuf.v
	$(MAKE) --no-print-directory CHECK_STAGE=eco3 equivalence
	$(MAKE) --no-print-directory CHECK_STAGE=eco3 check-spares

# ECO 3's bench and the early checks of the three ECO configurations run side by side, each with its own
# folder and log, because one after the other they take about 12 minutes. Every one must pass.
CI_ECO_RUNS := eco3-function eco-early eco2-early eco3-early
CI_ECO_COMMAND_eco3-function := $(ECO3_CONFIG) --only lock,design,bench -j 4
CI_ECO_COMMAND_eco-early := $(ECO_CONFIG) --early $(ECO)/final/final.def
CI_ECO_COMMAND_eco2-early := $(ECO2_CONFIG) --early $(ECO2)/final/final.def
CI_ECO_COMMAND_eco3-early := $(ECO3_CONFIG) --early $(ECO3)/final/final.def

ci-eco-checks: ci-eco ci-eco2 ci-eco3
	mkdir -p $(BUILD)/signoff/logs
	status=0; pids=""; \
	$(foreach run,$(CI_ECO_RUNS),signoff run $(CI_ECO_COMMAND_$(run)) --out $(BUILD)/signoff/$(run) \
	  > $(BUILD)/signoff/logs/$(run).log 2>&1 & pids="$$pids $$!";) \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for run in $(CI_ECO_RUNS); do echo "== $$run"; cat $(BUILD)/signoff/logs/$$run.log; done; \
	exit $$status

# THE 1.25 GHZ GRADE IN CI
# Its flow at full size through the final repair, the route, floorplan and scan checks, scan shift and
# equivalence, its own benches and proof, and the early and function groups of its configuration.
# The flow keeps its own thread count, so that CI lays out the same grade as make signoff does.
GRADE_CI_THREADS := 4
GRADE_CHECK_MAKE = $(GRADE_MAKE) CHECK_THREADS=$(GRADE_CI_THREADS)

ci-grade: grade-src grade-tree
	$(GRADE_CHECK_MAKE) check-final
	cd $(GRADE_TREE) && $(PYTHON) flow/check_floorplan.py build/place_repair/placed.def --chains build/place/scan_chains.json
	status=0; pids=""; \
	$(foreach job,$(GRADE_CI_JOBS),($(GRADE_CI_COMMAND_$(job))) > $(BUILD)/logs/grade-$(job).log 2>&1 & pids="$$pids $$!";) \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for job in $(GRADE_CI_JOBS); do echo "== grade $$job"; cat $(BUILD)/logs/grade-$$job.log; done; \
	exit $$status

# After the flow, four jobs side by side, each with its own log.
GRADE_CI_JOBS := netlist benches early function
GRADE_CI_COMMAND_netlist = $(GRADE_CHECK_MAKE) scan-shift equivalence
GRADE_CI_COMMAND_benches = $(MAKE) --no-print-directory -j $(GRADE_CI_THREADS) grade-bench \
  && $(MAKE) --no-print-directory grade-unit-bench && $(MAKE) --no-print-directory short-bursts-unrepaired
GRADE_CI_COMMAND_early = signoff run $(GRADE_CONFIG) --early $(GRADE_FLOW)/place_repair/placed.def --out $(BUILD)/signoff/grade-early
GRADE_CI_COMMAND_function = signoff run $(GRADE_CONFIG) --only lock,design,bench -j $(GRADE_CI_THREADS) \
  --out $(BUILD)/signoff/grade-function

# LAYERS THAT ECO 3 CHANGED
# Counted in the top cells of the two GDS files: wiring, vias and cell instances.
.PHONY: eco3-layers
eco3-layers: $(ECO2)/final/final.gds $(ECO3)/final/final.gds
	$(PYTHON) flow/compare_layers.py $^ --layer-names $(BUILD)/kit/klayout/asap7.lyp --out $(ECO3)/final/layers.txt

# SPARE CELLS AGAINST THE PLAN
# ECO 2's layout has every spare tied; ECO 3's may use only the spares on its list.
SPARES_STAGE := $(if $(filter eco3,$(CHECK_STAGE)),eco3,eco2)
SPARES_USED_eco3 := --used eco/eco3/spares_used.tsv

check-spares: $(BUILD)/$(SPARES_STAGE)/final/final.def
	$(PYTHON) flow/check_spares.py $< --map $(BUILD)/$(SPARES_STAGE)/final/spare_map.tsv \
	  --chains $(BUILD)/place/scan_chains.json --kit $(BUILD)/kit $(SPARES_USED_$(SPARES_STAGE))

# SIGN-OFF
# Release 1.0 first, then ECO 1 on its layout, ECO 2 on ECO 1's and ECO 3 on ECO 2's. Each stage runs every
# own check even when an earlier one fails, and the command last. The picture and the path record are rewritten from each
# layout, so a changed layout shows as a change to its record under runs/.
SIGNOFF_CONFIG_final := $(CONFIG)
SIGNOFF_CONFIG_eco := $(ECO_CONFIG)
SIGNOFF_INPUTS_eco := $(ECO)/design.json $(ECO)/synth/tephra_ebuf.v
SIGNOFF_CONFIG_eco2 := $(ECO2_CONFIG)
SIGNOFF_INPUTS_eco2 := $(ECO2)/design.json $(ECO)/synth/tephra_ebuf.v
SIGNOFF_CHECKS_eco2 := check-spares
SIGNOFF_CONFIG_eco3 := $(ECO3_CONFIG)
SIGNOFF_INPUTS_eco3 := $(ECO3)/design.json $(ECO3)/synth/tephra_ebuf.v
SIGNOFF_CHECKS_eco3 := check-spares

signoff:
	status=0; \
	for stage in final eco eco2 eco3; do \
	  $(MAKE) --no-print-directory CHECK_STAGE=$$stage signoff-stage || status=1; \
	done; \
	$(MAKE) --no-print-directory signoff-grade || status=1; \
	$(MAKE) --no-print-directory signoff-compact || status=1; \
	$(MAKE) --no-print-directory signoff-rev || status=1; \
	$(MAKE) --no-print-directory check-release-defs || status=1; \
	exit $$status

# The grade's own checks run in its tree, and its sign-off from here. Its hand-off set carries its spare map and
# is compared with release 1.0's, which the loop above builds first.
GRADE_OWN_CHECKS := $(OWN_CHECKS) check-grade-spares

GRADE_HANDOFF_MAKE = $(GRADE_MAKE) HANDOFF_SPARE_MAP=build/final/spare_map.tsv HANDOFF_COMPARE=$(abspath $(BUILD))/handoff

# The grade's hand-off set, read back and held to release 1.0's pins and outline.
grade-handoff: grade-src grade-tree $(BUILD)/handoff/files.sha256
	$(GRADE_HANDOFF_MAKE) handoff

signoff-grade: grade-src grade-tree $(BUILD)/handoff/files.sha256
	status=0; \
	$(GRADE_HANDOFF_MAKE) handoff picture path-report || status=1; \
	for check in $(GRADE_OWN_CHECKS); do \
	  $(GRADE_MAKE) $$check || { echo "own check $$check FAILED on the grade's layout"; status=1; }; \
	done; \
	$(GRADE_MAKE) xcheck SIM_PERIOD_NS=$(GRADE_PERIOD_NS) || { echo "own check xcheck FAILED on the grade's RTL"; status=1; }; \
	signoff run $(GRADE_CONFIG) || status=1; \
	exit $$status

signoff-stage: $(CHECK_GDS) $(SIGNOFF_INPUTS_$(CHECK_STAGE)) handoff picture path-report
	status=0; \
	for check in $(OWN_CHECKS) $(SIGNOFF_CHECKS_$(CHECK_STAGE)) stage-xcheck; do \
	  $(MAKE) --no-print-directory CHECK_STAGE=$(CHECK_STAGE) $$check \
	    || { echo "own check $$check FAILED on the $(CHECK_STAGE) layout"; status=1; }; \
	done; \
	signoff run $(SIGNOFF_CONFIG_$(CHECK_STAGE)) || status=1; \
	exit $$status

# FOUR-STATE CHECK OF A STAGE
# On the RTL of the layout under check: release 1.0's, ECO 1's patched copy, which ECO 2 keeps, or ECO 3's.
XCHECK_COPY_eco := $(ECO_SRC)
XCHECK_COPY_eco2 := $(ECO_SRC)
XCHECK_COPY_eco3 := $(ECO3_SRC)
XCHECK_COPY := $(XCHECK_COPY_$(CHECK_STAGE))

.PHONY: stage-xcheck ci-xcheck
stage-xcheck: $(if $(XCHECK_COPY),$(XCHECK_COPY)/applied.txt)
	$(MAKE) --no-print-directory xcheck SIM_DIR=$(CHECK_OUT)/xcheck \
	  $(if $(XCHECK_COPY),SIM_SOURCES="$(call copy_sim_sources,$(XCHECK_COPY))")

# CI runs it on the three RTL copies of releases 1.0 to 1.3.
ci-xcheck: eco-src eco3-src
	for stage in final eco eco3; do $(MAKE) --no-print-directory CHECK_STAGE=$$stage stage-xcheck || exit 1; done

# PATH REPORT
# The limiting paths of the layout under check (CHECK_STAGE), timed in openroad on its extraction like the
# clock check, one corner and mode a session, the sessions side by side on one thread each. It reads the layout
# and the views as they stand and writes only its folder and its record. With -o on the DEF and the views, make
# leaves the stages behind them alone.
.PHONY: path-report
PATH_TIMER := openroad
PATHS := $(CHECK_OUT)/paths
PATH_RECORD_final := runs/final-paths.rst
PATH_RECORD_eco := runs/eco-paths.rst
PATH_RECORD_eco2 := runs/eco2-paths.rst
PATH_RECORD_eco3 := runs/eco3-paths.rst
PATH_RECORD := $(PATH_RECORD_$(CHECK_STAGE))
PATH_SESSIONS := SS:func:max FF:func:min FF:shift:min

path-report: $(CHECK_DEF) $(CHECK_SPEF) $(BUILD)/timing_views/views.tcl
	$(if $(PATH_RECORD),,$(error no path record is kept for the $(CHECK_STAGE) stage))
	rm -rf $(PATHS) && mkdir -p $(PATHS)
	pids=; for session in $(PATH_SESSIONS); do \
	  IFS=: read corner mode check <<< "$$session"; \
	  out=$(PATHS)/$${corner}_$$mode; mkdir -p $$out; \
	  PATH_VIEWS=$(BUILD)/timing_views/views.tcl PATH_CORNER=$$corner PATH_DEF=$< PATH_SPEF=$(CHECK_SPEF) \
	    PATH_SDC=constraints/$$mode.sdc PATH_OUT=$$out PATH_CHECK=$$check \
	    $(PATH_TIMER) -no_init -threads 1 -exit flow/path_report.tcl > $$out/log.txt 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	$(call wait_sessions,$(foreach session,$(PATH_SESSIONS),$(word 1,$(subst :, ,$(session)))_$(word 2,$(subst :, ,$(session)))),\
	  $(PATHS)/%/log.txt,path-report)
	$(PYTHON) flow/path_report.py $(PATHS) --out $(PATH_RECORD)
