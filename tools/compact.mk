# The compact derivative: release 2.0 (the 1.25 GHz grade) in an outline about 12% smaller, with a floorplan,
# pins, power grid, clock tree and spare grid of its own. Its flow runs in a tree of its own, laid out like the
# grade's: rtl/ and tb/ are the grade's patched copy, constraints/ the grade's, and the other folders links to
# this checkout's. The outline comes from its settings file; the constants of releases 1.0 to 2.0 stay as
# they are.
COMPACT := $(BUILD)/compact
COMPACT_TREE := $(COMPACT)/tree
COMPACT_FLOW := $(COMPACT)/work
COMPACT_CONFIG := signoff/tephra_ebuf_compact.toml
COMPACT_SETTINGS := floorplan/compact.toml
COMPACT_SPARE_GRID ?= floorplan/compact_spare_grid.tsv
COMPACT_HOLD_FLOOR ?= 10
COMPACT_MAKE = $(MAKE) --no-print-directory -C $(COMPACT_TREE) BUILD=build CHECK_STAGE=final CONFIG=$(COMPACT_CONFIG) \
  PATH_RECORD_final=runs/compact-paths.rst CTS_START=build/place_repair FINAL_HOLD_FLOOR=$(COMPACT_HOLD_FLOOR) \
  SPARE_GRID=$(COMPACT_SPARE_GRID) FLOORPLAN_SETTINGS=$(COMPACT_SETTINGS) ROUTE_GATE=build/cts/gate.txt \
  PLACE_REPAIR_START=build/scan_enable

.PHONY: compact-tree compact-same-netlist compact-check-floorplan compact-gate compact-congestion

# FLOW TREE
compact-tree: grade-src $(COMPACT_TREE)/tree.txt

$(COMPACT_TREE)/tree.txt: $(GRADE_SRC)/applied.txt grade/constraints/func.sdc constraints/shift.sdc
	$(call flow_tree,$(COMPACT_TREE),$(COMPACT_FLOW))

# Any stage or own check of the tree: make compact-run-TARGET
compact-run-%: $(COMPACT_TREE)/tree.txt
	$(COMPACT_MAKE) $*

# RELEASE 2.0'S NETLIST
# The derivative synthesizes the same RTL with the same script, constraints and kit as release 2.0, and its
# netlist must equal release 2.0's byte for byte.
compact-same-netlist: grade-tree compact-tree
	$(GRADE_MAKE) synth
	$(COMPACT_MAKE) synth
	cmp $(GRADE_FLOW)/synth/tephra_ebuf.v $(COMPACT_FLOW)/synth/tephra_ebuf.v
	sha256sum $(GRADE_FLOW)/synth/tephra_ebuf.v $(COMPACT_FLOW)/synth/tephra_ebuf.v

# Files of the tree's build folder by their path there
compact-gate: compact-tree
	$(COMPACT_MAKE) build/cts/gate.txt

compact-congestion: compact-tree
	$(COMPACT_MAKE) congestion-map

# FLOORPLAN CHECK
# The floorplan check of releases 1.0 to 2.0, with the derivative's settings, on its repaired placement.
compact-check-floorplan: compact-tree
	$(COMPACT_MAKE) place-repair
	cd $(COMPACT_TREE) && $(PYTHON) flow/check_floorplan.py build/place_repair/placed.def --chains build/place/scan_chains.json \
	  --settings $(COMPACT_SETTINGS)

# SCAN ENABLE TREE AFTER PLACEMENT
# The tree is grouped again by the sinks' places after timing-driven placement and the spares, ahead of the
# placement repair.
.PHONY: scan-enable
scan-enable: $(BUILD)/scan_enable/placed.def

$(BUILD)/scan_enable/inputs.sha256: FORCE $(BUILD)/spares/placed.def
	@$(STAMP) $@ $(BUILD)/spares/placed.odb $(BUILD)/floorplan/floorplan_data.tcl $(BUILD)/kit/kit.json \
	  flow/scan_enable_rebuild.tcl flow/scan_enable_tree.tcl constraints/func.sdc \
	  --value "FLOW_THREADS=$(FLOW_THREADS)" --value "$(PNR_VERSION)"

$(BUILD)/scan_enable/placed.def: $(BUILD)/scan_enable/inputs.sha256
	rm -f $(BUILD)/scan_enable/placed.odb $(BUILD)/scan_enable/placed.def
	FLOW_OUT=$(BUILD)/scan_enable FLOW_START=$(BUILD)/spares FLOW_FLOORPLAN=$(BUILD)/floorplan FLOW_THREADS=$(FLOW_THREADS) \
	  $(RUN) $(PNR_TOOL) -exit flow/scan_enable_rebuild.tcl > $(BUILD)/scan_enable/log.txt 2>&1 \
	  || (tail -40 $(BUILD)/scan_enable/log.txt; exit 1)
	@grep -h "^scan_enable\|^worst slack\|^Design area" $(BUILD)/scan_enable/log.txt
	$(PYTHON) flow/check_no_slvt.py $@ > $(BUILD)/scan_enable/vt_mix.txt || (cat $(BUILD)/scan_enable/vt_mix.txt; exit 1)

# GATE BEFORE DETAILED ROUTING
# WNS at SS after the placement repair and after the tree with propagated clocks, and a global route of the
# repaired placement without overflow (review case C1). The route stage waits for it.
COMPACT_PLACE_MIN := 20
COMPACT_CTS_MIN := 10

$(BUILD)/place_repair/routability.txt: $(BUILD)/place_repair/placed.def tools/routability.tcl
	ROUTABILITY_DB=$(BUILD)/place_repair/placed.odb ROUTABILITY_REPORT=$(BUILD)/place_repair/crowded.rpt \
	  FLOW_FLOORPLAN=$(BUILD)/floorplan FLOW_THREADS=$(FLOW_THREADS) $(PNR_TOOL) -exit tools/routability.tcl > $@.partial 2>&1 \
	  || { tail -20 $@.partial; exit 1; }
	mv $@.partial $@
	@grep -h "GRT-9041\|^routability:" $@

$(BUILD)/cts/gate.txt: $(BUILD)/cts/cts.odb $(BUILD)/place_repair/routability.txt flow/stage_gate.py
	$(PYTHON) flow/stage_gate.py --place-repair $(BUILD)/place_repair/log.txt --cts $(BUILD)/cts/log.txt \
	  --routability $(BUILD)/place_repair/routability.txt --place-min $(COMPACT_PLACE_MIN) --cts-min $(COMPACT_CTS_MIN) \
	  > $@.partial || { cat $@.partial; exit 1; }
	mv $@.partial $@
	@cat $@

# CONGESTION MAP AT PLACEMENT
# A global route of the repaired placement in openroad, whose heat map is drawn with the macros' outlines.
.PHONY: congestion-map
CONGESTION_TOOL := openroad

congestion-map: $(BUILD)/place_repair/congestion.png

$(BUILD)/place_repair/congestion.png: $(BUILD)/place_repair/placed.def flow/congestion_map.tcl flow/congestion_map.py
	QT_QPA_PLATFORM=offscreen CONGESTION_DEF=$< CONGESTION_CSV=$(@D)/congestion.csv FLOW_FLOORPLAN=$(BUILD)/floorplan \
	  $(CONGESTION_TOOL) -gui -no_init -threads $(FLOW_THREADS) flow/congestion_map.tcl > $(@D)/congestion.log 2>&1 \
	  || { tail -20 $(@D)/congestion.log; exit 1; }
	$(PYTHON) flow/congestion_map.py $(@D)/congestion.csv --floorplan $(BUILD)/floorplan/floorplan.json --png $@ \
	  | tee $(@D)/congestion.txt

# CI
# The derivative's flow at full size through the final repair, its route and floorplan checks, then scan
# shift with equivalence, the spare check and the early group of its configuration side by side.
COMPACT_CI_THREADS := 4
COMPACT_CHECK_MAKE = $(COMPACT_MAKE) CHECK_THREADS=$(COMPACT_CI_THREADS)

ci-compact: compact-tree
	$(COMPACT_CHECK_MAKE) check-final
	$(MAKE) --no-print-directory compact-check-floorplan
	status=0; pids=""; \
	$(foreach job,$(COMPACT_CI_JOBS),($(COMPACT_CI_COMMAND_$(job))) > $(BUILD)/logs/compact-$(job).log 2>&1 & pids="$$pids $$!";) \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for job in $(COMPACT_CI_JOBS); do echo "== compact $$job"; cat $(BUILD)/logs/compact-$$job.log; done; \
	exit $$status

COMPACT_CI_JOBS := netlist spares early
COMPACT_CI_COMMAND_netlist = $(COMPACT_CHECK_MAKE) scan-shift equivalence
COMPACT_CI_COMMAND_spares = $(COMPACT_CHECK_MAKE) check-compact-spares
COMPACT_CI_COMMAND_early = signoff run $(COMPACT_CONFIG) --early $(COMPACT_FLOW)/place_repair/placed.def \
  --out $(BUILD)/signoff/compact-early

# SIGN-OFF
# Own checks in the derivative's tree and its sign-off from here. Its hand-off set carries its spare map; its
# pins and outline are its own, so it is held to the pin order, not to release 1.0's set.
# The Makefile sets OWN_CHECKS before it includes this file; when it was set after, this list held the spare
# check alone, which compact-own-checks below now stops on.
COMPACT_OWN_CHECKS = $(OWN_CHECKS) check-compact-spares
COMPACT_HANDOFF_MAKE = $(COMPACT_MAKE) HANDOFF_SPARE_MAP=build/final/spare_map.tsv HANDOFF_PIN_ORDER=yes

compact-handoff: compact-tree
	$(COMPACT_HANDOFF_MAKE) handoff

# Stops unless the derivative's list holds every own check of the other layouts.
.PHONY: compact-own-checks
compact-own-checks:
	$(if $(strip $(OWN_CHECKS)),,$(error OWN_CHECKS, the own checks of every layout, is empty here))
	$(if $(filter-out $(COMPACT_OWN_CHECKS),$(OWN_CHECKS)),\
	  $(error the derivative's own checks [$(COMPACT_OWN_CHECKS)] lack some of every layout's [$(OWN_CHECKS)]))
	@echo "own checks of the derivative: $(COMPACT_OWN_CHECKS)"

signoff-compact: compact-tree compact-own-checks
	status=0; \
	$(COMPACT_HANDOFF_MAKE) handoff picture path-report || status=1; \
	for check in $(COMPACT_OWN_CHECKS); do \
	  $(COMPACT_MAKE) $$check || { echo "own check $$check FAILED on the derivative's layout"; status=1; }; \
	done; \
	$(COMPACT_MAKE) xcheck SIM_PERIOD_NS=$(GRADE_PERIOD_NS) || { echo "own check xcheck FAILED on the derivative's RTL"; status=1; }; \
	signoff run $(COMPACT_CONFIG) || status=1; \
	exit $$status

# SPARE GRID
# Derived from the floorplan and the endpoints under 80 ps after the placement repair of a run on the committed
# grid; the file is committed, and a change to it means running the flow again and repeating until it holds.
# Every dense point of the committed grid is kept, because grids derived from one run alone swung from run to
# run after a netlist change, while kept points let the grid only grow until a run adds none.
.PHONY: compact-spare-grid check-compact-spares

compact-spare-grid: compact-tree
	$(COMPACT_MAKE) build/place_repair/endpoint_slack.tsv
	cd $(COMPACT_TREE) && $(PYTHON) flow/derive_spare_grid.py --settings $(COMPACT_SETTINGS) \
	  --floorplan build/floorplan/floorplan.def --endpoints build/place_repair/endpoint_slack.tsv \
	  --previous $(COMPACT_SPARE_GRID) --keep-previous --kit build/kit --out $(COMPACT_SPARE_GRID)

# Both grid rules, and the largest distance from a row position to a main cluster.
check-compact-spares: $(BUILD)/final/spare_map.tsv $(BUILD)/place_repair/endpoint_slack.tsv
	$(PYTHON) flow/check_spares.py $(BUILD)/final/final.def --map $< --chains $(BUILD)/place/scan_chains.json \
	  --kit $(BUILD)/kit --settings $(COMPACT_SETTINGS) --grid-rules $(BUILD)/place_repair/endpoint_slack.tsv
