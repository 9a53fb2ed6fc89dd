# Synthesis runs in gatesyn, floorplan and placement in laypnr, pictures in openroad.
BUILD ?= build
PYTHON ?= python3
FLOW_THREADS ?= 8
SKID_LINES ?= 8

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
PICTURE_TOOL := openroad
RUN = /usr/bin/time -v -o $(@D)/time.txt
STAMP = $(PYTHON) flow/stage_hash.py

RTL_FILES := $(sort $(wildcard rtl/*.sv))
KIT_INPUTS := $(shell $(PYTHON) flow/make_kit.py --list-inputs)
SYNTH_VERSION := $(shell $(SYNTH_TOOL) --version)
PNR_VERSION := $(shell $(PNR_TOOL) --version)

.PHONY: kit synth floorplan place pin-order FORCE

kit: $(BUILD)/kit/kit.json
synth: $(BUILD)/synth/tephra_ebuf.v
floorplan: $(BUILD)/floorplan/floorplan.odb
place: $(BUILD)/place/placed.def $(BUILD)/place/placed.png

# KIT
$(BUILD)/kit.sha256: FORCE
	@$(STAMP) $@ flow/make_kit.py $(KIT_INPUTS)

$(BUILD)/kit/kit.json: $(BUILD)/kit.sha256
	$(PYTHON) flow/make_kit.py --out $(BUILD)/kit
	$(PYTHON) flow/check_no_slvt.py $(BUILD)/kit > $(BUILD)/kit.vt_mix.txt || (cat $(BUILD)/kit.vt_mix.txt; exit 1)
	@tail -1 $(BUILD)/kit.vt_mix.txt

# SYNTHESIS
$(BUILD)/synth/inputs.sha256: FORCE $(BUILD)/kit/kit.json
	@$(STAMP) $@ tools/synth.tcl constraints/func.sdc /opt/signoff/sdc.tcl $(BUILD)/kit/kit.json $(RTL_FILES) \
	  --value "SKID_LINES=$(SKID_LINES)" --value "$(SYNTH_VERSION)"

$(BUILD)/synth/tephra_ebuf.v: $(BUILD)/synth/inputs.sha256
	rm -rf $(BUILD)/synth/stages $@
	$(RUN) $(SYNTH_TOOL) tools/synth.tcl $(BUILD)/synth $(SKID_LINES) $(FLOW_THREADS) $(RTL_FILES) \
	  > $(BUILD)/synth/log.txt 2>&1 || (tail -40 $(BUILD)/synth/log.txt; exit 1)
	grep -h "FLOW-040" $(BUILD)/synth/log.txt || true
	$(PYTHON) flow/check_no_slvt.py $@ > $(BUILD)/synth/vt_mix.txt || (cat $(BUILD)/synth/vt_mix.txt; exit 1)
	@cat $(BUILD)/synth/vt_mix.txt

# FLOORPLAN, POWER GRID AND SCAN FLOPS
pin-order: floorplan/pin_order.csv
floorplan/pin_order.csv: floorplan/make_pin_order.py
	$(PYTHON) floorplan/make_pin_order.py --out $@

# A derivative in another outline names its settings file; the releases name none.
FLOORPLAN_SETTINGS ?=

$(BUILD)/floorplan/inputs.sha256: FORCE $(BUILD)/synth/tephra_ebuf.v floorplan/pin_order.csv
	@$(STAMP) $@ $(BUILD)/synth/tephra_ebuf.v $(BUILD)/kit/kit.json flow/floorplan.py floorplan/pin_order.csv \
	  flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl $(FLOORPLAN_SETTINGS) --value "FLOW_THREADS=$(FLOW_THREADS)" \
	  --value "$(PNR_VERSION)"

$(BUILD)/floorplan/floorplan.odb: $(BUILD)/floorplan/inputs.sha256
	$(PYTHON) flow/floorplan.py --netlist $(BUILD)/synth/tephra_ebuf.v --kit $(BUILD)/kit --pins floorplan/pin_order.csv \
	  --out $(BUILD)/floorplan $(if $(FLOORPLAN_SETTINGS),--settings $(FLOORPLAN_SETTINGS)) | tee $(BUILD)/floorplan/summary.txt
	FLOW_OUT=$(BUILD)/floorplan FLOW_THREADS=$(FLOW_THREADS) FLOW_NETLIST=$(BUILD)/synth/tephra_ebuf.v \
	  $(RUN) $(PNR_TOOL) -exit flow/floorplan.tcl > $(BUILD)/floorplan/log.txt 2>&1 \
	  || (tail -40 $(BUILD)/floorplan/log.txt; exit 1)
	@grep -h "scan_swap\|TAP-000\|ODB-0303" $(BUILD)/floorplan/log.txt

# PLACEMENT AND SCAN CHAINS
$(BUILD)/place/inputs.sha256: FORCE $(BUILD)/floorplan/floorplan.odb
	@$(STAMP) $@ $(BUILD)/floorplan/floorplan.odb $(BUILD)/floorplan/floorplan_data.tcl $(BUILD)/kit/kit.json \
	  flow/place.tcl flow/scan_stitch.tcl flow/scan_enable_tree.tcl constraints/func.sdc /opt/signoff/sdc.tcl \
	  --value "FLOW_THREADS=$(FLOW_THREADS)" --value "$(PNR_VERSION)"

$(BUILD)/place/placed.def: $(BUILD)/place/inputs.sha256
	FLOW_OUT=$(BUILD)/place FLOW_FLOORPLAN=$(BUILD)/floorplan FLOW_THREADS=$(FLOW_THREADS) \
	  $(RUN) $(PNR_TOOL) -exit flow/place.tcl > $(BUILD)/place/log.txt 2>&1 \
	  || (tail -40 $(BUILD)/place/log.txt; exit 1)
	@grep -h "scan_stitch: chain 0 \|scan_enable_tree\|^tns\|^wns\|^worst slack\|^Design area" $(BUILD)/place/log.txt
	$(PYTHON) flow/check_no_slvt.py $@ > $(BUILD)/place/vt_mix.txt || (cat $(BUILD)/place/vt_mix.txt; exit 1)

$(BUILD)/place/placed.png: $(BUILD)/place/placed.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ \
	  $(PICTURE_TOOL) -no_init -threads 1 -exit flow/picture.tcl > $(BUILD)/place/picture.log 2>&1 \
	  || (tail -20 $(BUILD)/place/picture.log; exit 1)

# TIMING VIEWS, CLOCK TREE AND REPAIR
.PHONY: timing-views cts route check-route check-final stage-times

timing-views: $(BUILD)/timing_views/views.tcl
cts: $(BUILD)/cts/cts.odb
route: $(BUILD)/route/routed.def

$(BUILD)/timing_views/views.tcl: $(BUILD)/kit/kit.json flow/timing_views.py
	$(PYTHON) flow/timing_views.py --kit $(BUILD)/kit --out $(BUILD)/timing_views

CTS_INPUTS := flow/session.tcl flow/cts.tcl constraints/func.sdc constraints/shift.sdc /opt/signoff/sdc.tcl \
  $(BUILD)/timing_views/views.tcl tools/pnr_hooks.tcl
export FLOW_HOOKS := tools/pnr_hooks.tcl

# The tree starts from the placement, or for the grade from the placement with its spare cells.
CTS_START ?= $(BUILD)/place

$(BUILD)/cts/inputs.sha256: FORCE $(CTS_START)/placed.def $(BUILD)/timing_views/views.tcl
	@$(STAMP) $@ $(CTS_START)/placed.odb $(BUILD)/floorplan/floorplan_data.tcl $(BUILD)/kit/kit.json $(CTS_INPUTS) \
	  --value "FLOW_THREADS=$(FLOW_THREADS)" --value "$(PNR_VERSION)"

$(BUILD)/cts/cts.odb: $(BUILD)/cts/inputs.sha256
	FLOW_OUT=$(BUILD)/cts FLOW_PLACE=$(CTS_START) FLOW_FLOORPLAN=$(BUILD)/floorplan FLOW_THREADS=$(FLOW_THREADS) \
	  $(RUN) $(PNR_TOOL) -exit flow/cts.tcl > $(BUILD)/cts/log.txt 2>&1 \
	  || (tail -40 $(BUILD)/cts/log.txt; exit 1)
	@grep -h "^clock tree\|^slack \|CTS-0901\|^Design area" $(BUILD)/cts/log.txt
	@$(PYTHON) flow/stage_times.py $(BUILD)/cts

# ROUTING
# A derivative may name a gate that must pass before detailed routing starts; the releases name none.
ROUTE_GATE ?=

$(BUILD)/route/inputs.sha256: FORCE $(BUILD)/cts/cts.odb $(ROUTE_GATE)
	@$(STAMP) $@ $(BUILD)/cts/cts.odb $(BUILD)/floorplan/floorplan_data.tcl $(BUILD)/kit/kit.json $(CTS_INPUTS) \
	  flow/route.tcl flow/layout_checks.tcl --value "FLOW_THREADS=$(FLOW_THREADS)" --value "$(PNR_VERSION)"

$(BUILD)/route/routed.def: $(BUILD)/route/inputs.sha256
	rm -f $(BUILD)/route/routed.*
	FLOW_OUT=$(BUILD)/route FLOW_CTS=$(BUILD)/cts FLOW_FLOORPLAN=$(BUILD)/floorplan FLOW_THREADS=$(FLOW_THREADS) \
	  $(RUN) $(PNR_TOOL) -exit flow/route.tcl > $(BUILD)/route/log.txt 2>&1 \
	  || (tail -40 $(BUILD)/route/log.txt; exit 1)
	@grep -h "^slack \|^layout check\|^antenna\|GRT-9038\] Overflow: \|GRT-9011\|^Design area" $(BUILD)/route/log.txt | tail -24
	@$(PYTHON) flow/stage_times.py $(BUILD)/route

check-route: $(BUILD)/route/routed.def
	$(PYTHON) flow/check_route.py $(BUILD)/route

# The same checks on the database after the scripted ECO round, which is the flow's routed result.
check-final: $(BUILD)/final/final.def
	$(PYTHON) flow/check_route.py $(BUILD)/final

stage-times:
	@$(PYTHON) flow/stage_times.py $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/cts $(BUILD)/route $(BUILD)/final

# ECO ROUND, FINAL DATABASE AND GDS
.PHONY: final clock-report clock-depth check-pins check-utilization vt-mix handoff

final: $(BUILD)/final/final.gds $(BUILD)/final/final.png

# Hold at FF is repaired to this floor, in ps, on the routed database.
FINAL_HOLD_FLOOR ?= 0

$(BUILD)/final/inputs.sha256: FORCE $(BUILD)/route/routed.def
	@$(STAMP) $@ $(BUILD)/route/routed.odb $(BUILD)/floorplan/floorplan_data.tcl $(BUILD)/kit/kit.json $(CTS_INPUTS) \
	  flow/eco.tcl flow/layout_checks.tcl --value "FLOW_THREADS=$(FLOW_THREADS)" --value "$(PNR_VERSION)" \
	  --value "FINAL_HOLD_FLOOR=$(FINAL_HOLD_FLOOR)"

$(BUILD)/final/final.def: $(BUILD)/final/inputs.sha256
	rm -f $(BUILD)/final/final.odb $(BUILD)/final/final.def $(BUILD)/final/final.v $(BUILD)/final/final_pg.v
	FLOW_OUT=$(BUILD)/final FLOW_ROUTE=$(BUILD)/route FLOW_FLOORPLAN=$(BUILD)/floorplan FLOW_THREADS=$(FLOW_THREADS) \
	  FLOW_HOLD_FLOOR=$(FINAL_HOLD_FLOOR) $(RUN) $(PNR_TOOL) -exit flow/eco.tcl > $(BUILD)/final/log.txt 2>&1 \
	  || (tail -40 $(BUILD)/final/log.txt; exit 1)
	@grep -h "^eco:\|^slack \|^layout check\|^Design area\|PSM-00[0-9][0-9]" $(BUILD)/final/log.txt | tail -24
	@$(PYTHON) flow/stage_times.py $(BUILD)/final

$(BUILD)/final/final.gds: $(BUILD)/final/final.def flow/merge_gds.py
	$(PYTHON) flow/merge_gds.py $< $@ --kit $(BUILD)/kit > $(BUILD)/final/merge_gds.log 2>&1 \
	  || (tail -20 $(BUILD)/final/merge_gds.log; exit 1)
	@grep -h "^merge_gds" $(BUILD)/final/merge_gds.log

$(BUILD)/final/final.png: $(BUILD)/final/final.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ \
	  $(PICTURE_TOOL) -no_init -threads 1 -exit flow/picture.tcl > $(BUILD)/final/picture.log 2>&1 \
	  || (tail -20 $(BUILD)/final/picture.log; exit 1)

# LAYOUT UNDER CHECK
# The own checks, the hand-off set and the path record read the layout that CHECK_STAGE names: final, the
# release's and the default, eco, the ECO's change to it, or route, which has no GDS. Each stage's netlist
# and GDS sit beside its DEF under the same name. The ECO moves no cell, so every stage is checked against
# the release's scan chains and floorplan data. Results of the ECO's layout go under $(BUILD)/eco.
CHECK_STAGE ?= final
CHECK_DEF_final := $(BUILD)/final/final.def
CHECK_DEF_eco := $(BUILD)/eco/final/final.def
CHECK_DEF_eco2 := $(BUILD)/eco2/final/final.def
CHECK_DEF_eco3 := $(BUILD)/eco3/final/final.def
CHECK_DEF_route := $(BUILD)/route/routed.def
CHECK_DEF := $(CHECK_DEF_$(CHECK_STAGE))
ifeq ($(CHECK_DEF),)
$(error CHECK_STAGE=$(CHECK_STAGE) is not a stage with a layout (final, eco, eco2, eco3 or route))
endif
CHECK_LAYOUT := $(patsubst %/,%,$(dir $(CHECK_DEF)))
CHECK_NETLIST := $(basename $(CHECK_DEF)).v
CHECK_GDS := $(if $(filter route,$(CHECK_STAGE)),,$(basename $(CHECK_DEF)).gds)
CHECK_OUT := $(if $(filter eco eco2 eco3,$(CHECK_STAGE)),$(BUILD)/$(CHECK_STAGE),$(BUILD))

# PARASITICS OF THE LAYOUT UNDER CHECK
# One extraction in openroad serves the clock check, the path record and the hand-off set at every corner.
CHECK_SPEF := $(CHECK_LAYOUT)/extracted.spef
CLOCK_TIMER := openroad

$(CHECK_SPEF): $(CHECK_DEF) $(BUILD)/timing_views/views.tcl flow/clock_report.tcl
	rm -f $@ $@.partial
	CLOCK_DEF=$< CLOCK_EXTRACT=$@.partial CLOCK_CORNER=SS \
	  $(CLOCK_TIMER) -no_init -threads 1 -exit flow/clock_report.tcl > $(basename $@).log 2>&1 \
	  || { tail -20 $(basename $@).log; exit 1; }
	mv $@.partial $@

# SESSIONS SIDE BY SIDE
# The end of a recipe line that started timing sessions in the background and listed their process ids in
# $$pids: waits for each, in the order of the names in $(1), shows the tail of a failed one's log ($(2) with
# the session's name in place of %) with a line from $(3) naming it, and fails if any failed.
define wait_sessions
status=0; set -- $(1); for pid in $$pids; do \
	  wait $$pid || { tail -20 $(subst %,$$1,$(2)); echo "$(3): the $$1 session failed"; status=1; }; shift; \
	done; \
	test $$status = 0
endef

# HAND-OFF VIEWS
# The set goes into one folder, and the sessions' logs and intermediate files beside it. The resolved
# constraints come from openroad sessions of the kind that sign-off times in, one per mode and corner, on the
# layout's extraction; the timing models and the abstract come from laypnr, one session per corner. The set
# is built again when the layout or one of the scripts and inputs below changes. The ECO's set must keep the
# release's pins and outline, so it is compared with the release's set, which must be built first.
HANDOFF := $(CHECK_OUT)/handoff
HANDOFF_WORK = $(HANDOFF).work
HANDOFF_TIMER := openroad
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
# The six constraint sessions run side by side, two threads each: more threads hardly shorten such a session
# (a clock-report session on release 1.0 took 141 s on one thread and 130 s on four).
HANDOFF_SESSION_THREADS := 2
HANDOFF_INPUTS := flow/handoff_sdc.tcl flow/resolve_sdc.py flow/handoff.tcl flow/pin_files.py flow/check_pins.py \
  flow/kit_manifest.py flow/check_no_slvt.py flow/handoff_readback.tcl flow/compare_handoff.py \
  constraints/func.sdc constraints/shift.sdc floorplan/pin_order.csv $(BUILD)/timing_views/views.tcl $(BUILD)/kit/kit.json

# Layouts with spare cells hand off their map. Every set but release 1.0's is compared with release 1.0's, whose
# pins and outline they must keep; the grade names that set by its path.
HANDOFF_SPARE_MAP ?= $(if $(filter eco2 eco3,$(CHECK_STAGE)),$(CHECK_LAYOUT)/spare_map.tsv)
# A layout with pins at places of its own hands off the pin order file too; the releases' sets stay as they are.
HANDOFF_PIN_ORDER ?=
HANDOFF_COMPARE ?= $(if $(filter eco eco2 eco3,$(CHECK_STAGE)),$(BUILD)/handoff)

handoff: $(HANDOFF)/files.sha256

$(HANDOFF)/files.sha256: $(CHECK_GDS) $(CHECK_DEF) $(CHECK_NETLIST) $(CHECK_SPEF) $(HANDOFF_INPUTS) $(HANDOFF_SPARE_MAP)
	$(if $(CHECK_GDS),,$(error the $(CHECK_STAGE) stage has no GDS to hand off))
	rm -rf $(HANDOFF) $(HANDOFF_WORK) && mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	cp $(CHECK_LAYOUT)/final.odb $(HANDOFF)/tephra_ebuf.odb
	cp $(CHECK_DEF) $(HANDOFF)/tephra_ebuf.def
	cp $(CHECK_GDS) $(HANDOFF)/tephra_ebuf.gds
	cp $(CHECK_NETLIST) $(HANDOFF)/tephra_ebuf.v
	pids=; for corner in $(HANDOFF_CORNERS); do \
	  for mode in $(HANDOFF_MODES); do \
	    FLOW_THREADS=$(HANDOFF_SESSION_THREADS) HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode \
	      HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_DEF=$(HANDOFF)/tephra_ebuf.def HANDOFF_SPEF=$(CHECK_SPEF) \
	      $(HANDOFF_TIMER) -no_init -threads $(HANDOFF_SESSION_THREADS) -exit flow/handoff_sdc.tcl \
	      > $(HANDOFF_WORK)/$${mode}_$$corner.log 2>&1 & \
	    pids="$$pids $$!"; \
	  done; \
	done; \
	$(call wait_sessions,$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(mode)_$(corner))),\
	  $(HANDOFF_WORK)/%.log,handoff)
	for corner in $(HANDOFF_CORNERS); do \
	  for mode in $(HANDOFF_MODES); do \
	    grep -h "^handoff_sdc:" $(HANDOFF_WORK)/$${mode}_$$corner.log; \
	    $(PYTHON) flow/resolve_sdc.py --written $(HANDOFF_WORK)/$${mode}_$$corner.written.sdc \
	      --arrivals $(HANDOFF_WORK)/$${mode}_$$corner.arrivals.tsv --source constraints/$$mode.sdc --corner $$corner \
	      --out $(HANDOFF)/tephra_ebuf_$${mode}_$$corner.sdc || exit 1; \
	  done; \
	  cp $(CHECK_SPEF) $(HANDOFF)/tephra_ebuf_$$corner.spef; \
	done
	grep -v "^set_driving_cell" constraints/func.sdc > $(HANDOFF_WORK)/views.sdc
	for corner in $(HANDOFF_CORNERS); do \
	  FLOW_OUT=$(HANDOFF) FLOW_FINAL=$(CHECK_LAYOUT) FLOW_THREADS=$(FLOW_THREADS) HANDOFF_CORNER=$$corner \
	    HANDOFF_SDC=$(HANDOFF_WORK)/views.sdc HANDOFF_SPEF=$(HANDOFF)/tephra_ebuf_$$corner.spef \
	    $(PNR_TOOL) -exit flow/handoff.tcl > $(HANDOFF_WORK)/views_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/views_$$corner.log; exit 1; }; \
	  test -s $(HANDOFF)/tephra_ebuf_$$corner.lib || { echo "no timing model at $$corner"; exit 1; }; \
	done
	test -s $(HANDOFF)/tephra_ebuf.lef
	$(PYTHON) flow/pin_files.py $(CHECK_DEF) --pins floorplan/pin_order.csv --out $(HANDOFF)
	$(PYTHON) flow/check_pins.py $(CHECK_DEF) --pins floorplan/pin_order.csv --pin-files $(HANDOFF)
	$(PYTHON) flow/kit_manifest.py --kit $(BUILD)/kit --out $(HANDOFF)/kit_manifest.json
	cd $(HANDOFF) && $(PYTHON) $(CURDIR)/flow/check_no_slvt.py tephra_ebuf.v tephra_ebuf.gds --table vt_mix.rst
	FLOW_THREADS=$(FLOW_THREADS) HANDOFF_DIR=$(HANDOFF) HANDOFF_DEF=$(CHECK_DEF) \
	  HANDOFF_REFERENCE=$(HANDOFF_WORK)/func_SS.slack.tsv $(HANDOFF_TIMER) -no_init -threads $(FLOW_THREADS) \
	  -exit flow/handoff_readback.tcl > $(HANDOFF_WORK)/readback.log 2>&1 || true
	grep -h "^readback:" $(HANDOFF_WORK)/readback.log || tail -20 $(HANDOFF_WORK)/readback.log
	grep -q "^readback: PASS" $(HANDOFF_WORK)/readback.log
	$(if $(HANDOFF_SPARE_MAP),cp $(HANDOFF_SPARE_MAP) $(HANDOFF)/spare_map.tsv)
	$(if $(HANDOFF_PIN_ORDER),cp floorplan/pin_order.csv $(HANDOFF)/pin_order.csv)
	$(if $(HANDOFF_COMPARE),$(PYTHON) flow/compare_handoff.py $(HANDOFF_COMPARE) $(HANDOFF))
	cd $(HANDOFF) && sha256sum $$(ls) > $(abspath $(HANDOFF_WORK))/files.sha256
	mv $(HANDOFF_WORK)/files.sha256 $(HANDOFF)/files.sha256
	ls -l $(HANDOFF)

# OWN CHECKS OF THE LAYOUT
# The clock check times the extracted layout in openroad, apart from the tool that built it.
clock-report: $(CHECK_DEF) $(CHECK_SPEF) $(BUILD)/timing_views/views.tcl
	$(PYTHON) flow/clock_report.py $< --spef $(CHECK_SPEF) --out $(CHECK_LAYOUT)/clock --tool $(CLOCK_TIMER) \
	  --jobs $(FLOW_THREADS)

# A report on the tree, not a check: the depth of every clk_core sink below the trunk's taps, with the
# arrivals that clock-report wrote last.
CLOCK_ARRIVALS := $(CHECK_LAYOUT)/clock/pins_SS_func.tsv
clock-depth: $(CHECK_DEF)
	test -f $(CLOCK_ARRIVALS) || { echo "clock-depth: $(CLOCK_ARRIVALS) is missing: run make clock-report first"; exit 1; }
	CLOCK_DEF=$< CLOCK_DEPTH_OUT=$(CHECK_LAYOUT)/clock/branches.tsv \
	  $(CLOCK_TIMER) -no_init -threads 1 -exit flow/clock_depth.tcl > $(CHECK_LAYOUT)/clock/depth.log 2>&1 \
	  || { tail -20 $(CHECK_LAYOUT)/clock/depth.log; exit 1; }
	$(PYTHON) flow/clock_depth.py $(CHECK_LAYOUT)/clock/branches.tsv --arrivals $(CLOCK_ARRIVALS) \
	  --out $(CHECK_LAYOUT)/clock/depth.txt

# The neighbours' pin files are those of the hand-off set.
check-pins: $(CHECK_DEF) $(HANDOFF)/files.sha256
	$(PYTHON) flow/check_pins.py $< --pins floorplan/pin_order.csv --pin-files $(HANDOFF)

check-utilization: $(CHECK_DEF)
	$(PYTHON) flow/check_utilization.py $< --kit $(BUILD)/kit --floorplan $(BUILD)/floorplan/floorplan.json

vt-mix: $(CHECK_GDS) $(CHECK_NETLIST)
	$(if $(CHECK_GDS),,$(error the $(CHECK_STAGE) stage has no GDS))
	$(PYTHON) flow/check_no_slvt.py $(CHECK_NETLIST) $(CHECK_GDS) --table $(CHECK_LAYOUT)/vt_mix.rst
