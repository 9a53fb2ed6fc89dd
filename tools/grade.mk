# The 1.25 GHz grade: release 1.3's RTL with the grade's changes, laid out anew at 800 ps with the flow of
# release 1.0. The flow runs unchanged in a tree of its own, whose rtl/, tb/ and constraints/ are the grade's
# and whose other folders are links to this checkout's, so that every stage, stamp and own check serves both.
GRADE := $(BUILD)/grade
GRADE_SRC := $(GRADE)/src
GRADE_TREE := $(GRADE)/tree
GRADE_FLOW := $(GRADE)/work
GRADE_RTL_PATCH ?= grade/rtl.patch
GRADE_SKID_PATCHES := grade/skid_rtl.patch grade/skid_tb.patch
GRADE_PATCHES := $(ECO3_PATCHES) $(GRADE_RTL_PATCH) $(GRADE_SKID_PATCHES)
GRADE_BENCH_FILES := $(sort $(wildcard grade/tb/*_check.sv))
GRADE_CONFIG := signoff/tephra_ebuf_1g25.toml
GRADE_PERIOD_NS := 0.8
GRADE_LINKS := Makefile tools flow floorplan model tests eco grade signoff runs doc
GRADE_MAKE = $(MAKE) --no-print-directory -C $(GRADE_TREE) BUILD=build CHECK_STAGE=final CONFIG=$(GRADE_CONFIG) \
  PATH_RECORD_final=runs/grade-paths.rst CTS_START=build/place_repair FINAL_HOLD_FLOOR=10 \
  SPARE_GRID=$(GRADE_SPARE_GRID)

.PHONY: grade-src grade-tree grade-bench grade-synth grade-place check-grade-spare-grid

# SPARE GRID
# The grade's spare clusters stand on release 1.2's grid, the points that release 1.2 dropped for want of room
# included, with its cluster contents. The grid is kept here, so that the grade's flow needs no release
# layout, and is held to the one that release 1.2's rebuilt spare step gives.
GRADE_SPARE_GRID := grade/spare_grid.tsv

check-grade-spare-grid: $(ECO2)/final/final.def flow/spare_grid.py
	$(PYTHON) flow/spare_grid.py --map $(ECO2)/final/spare_map.tsv --log $(ECO2)/final/log.txt --out $(ECO2)/final/spare_grid.tsv
	cmp $(ECO2)/final/spare_grid.tsv $(GRADE_SPARE_GRID)

# PATCHED COPY
grade-src: $(GRADE_SRC)/applied.txt $(GRADE)/design.json

$(GRADE)/src.sha256: FORCE
	@$(STAMP) $@ $(GRADE_PATCHES) $(RTL_FILES) $(TB_FILES)

$(GRADE_SRC)/applied.txt: $(GRADE)/src.sha256
	$(call patched_copy,$(GRADE_SRC),$(GRADE_PATCHES),grade)

$(GRADE)/design.json: $(GRADE_SRC)/applied.txt design.json flow/eco_design.py
	$(PYTHON) flow/eco_design.py design.json --source $(GRADE_SRC) --out $@ --period clk_core=$(GRADE_PERIOD_NS) \
	  --sdc grade/constraints/func.sdc

# FLOW TREE
# The links are absolute, since the build folder may itself be a link. The derivative's tree is made the same
# way: $(call flow_tree,TREE,BUILD FOLDER) with the grade's patched copy and constraints. The 1.11 GHz
# revision passes its own copy and functional constraints as the third and fourth arguments.
define flow_tree
	rm -rf $(1) && mkdir -p $(1)/constraints $(2)
	for name in $(GRADE_LINKS); do ln -s $(CURDIR)/$$name $(1)/$$name; done
	ln -s $(abspath $(or $(3),$(GRADE_SRC)))/rtl $(1)/rtl
	ln -s $(abspath $(or $(3),$(GRADE_SRC)))/tb $(1)/tb
	ln -s $(abspath $(2)) $(1)/build
	cp $(or $(4),grade/constraints/func.sdc) $(1)/constraints/func.sdc
	cp constraints/shift.sdc $(1)/constraints/
	ls -l $(1) > $(1)/tree.txt
endef

grade-tree: $(GRADE_TREE)/tree.txt

$(GRADE_TREE)/tree.txt: $(GRADE_SRC)/applied.txt grade/constraints/func.sdc constraints/shift.sdc
	$(call flow_tree,$(GRADE_TREE),$(GRADE_FLOW))

# BENCH ON THE GRADE'S COPY
# The locked bench at the grade's period, with the grade's own checkers beside it. The checkers bind into the
# design, which sign-off's bench may not do, so they run here only.
grade-bench: $(GRADE_SRC)/applied.txt
	$(MAKE) --no-print-directory bench SIM_DIR=$(GRADE)/sim SIM_PERIOD_NS=$(GRADE_PERIOD_NS) \
	  SIM_SOURCES="$(call copy_sim_sources,$(GRADE_SRC)) $(GRADE_BENCH_FILES)"

# SHORT BURSTS ON THE UNREPAIRED RTL
# The bench's short-burst run must fail on release 1.3's RTL and on release 2.0's, which drop such bursts
# while their bank is replayed. Each copy is made afresh with the run's patch on top; release 1.3's runs with the
# 1.11 GHz revision's streams at 900.9 ps.
UNREPAIRED := $(GRADE)/unrepaired
UNREPAIRED_RELEASES := 1.3 2.0
UNREPAIRED_PATCHES_1.3 := $(ECO3_PATCHES) grade/skid_tb.patch rev/skid_tb.patch
UNREPAIRED_PATCHES_2.0 := $(ECO3_PATCHES) $(GRADE_RTL_PATCH) grade/skid_tb.patch
UNREPAIRED_PERIOD_1.3 := $(SIM_PERIOD_NS)
UNREPAIRED_PERIOD_2.0 := $(GRADE_PERIOD_NS)

.PHONY: short-bursts-unrepaired

short-bursts-unrepaired:
	$(foreach release,$(UNREPAIRED_RELEASES),\
	  rm -rf $(UNREPAIRED)/$(release) && mkdir -p $(UNREPAIRED)/$(release) && cp -r rtl tb $(UNREPAIRED)/$(release)/; \
	  for patch in $(UNREPAIRED_PATCHES_$(release)); do \
	    patch -s -p1 --no-backup-if-mismatch -d $(UNREPAIRED)/$(release) < $$patch || exit 1; \
	  done; \
	  $(MAKE) --no-print-directory bench SIM_DIR=$(UNREPAIRED)/$(release)/sim SIM_RUNS=short_bursts \
	    SIM_PERIOD_NS=$(UNREPAIRED_PERIOD_$(release)) SIM_SOURCES="$(call copy_sim_sources,$(UNREPAIRED)/$(release))" \
	    > $(UNREPAIRED)/$(release)/bench.txt 2>&1 || true; \
	  grep -q "^FAIL short_bursts" $(UNREPAIRED)/$(release)/sim/short_bursts.result \
	    || { echo "short-bursts-unrepaired: the run does not fail on release $(release)'s RTL"; exit 1; }; \
	  echo "short-bursts-unrepaired: release $(release) fails as it must:"; \
	  grep -m 8 -E "BENCH (ERROR|FAIL)" $(UNREPAIRED)/$(release)/sim/short_bursts.log | cut -c 1-200;)

# LAYOUT STAGES
grade-synth: $(GRADE_TREE)/tree.txt
	$(GRADE_MAKE) synth

grade-place: $(GRADE_TREE)/tree.txt
	$(GRADE_MAKE) place

# Any other stage or own check of the tree: make grade-run-TARGET
grade-run-%: $(GRADE_TREE)/tree.txt
	$(GRADE_MAKE) $*

# GRADE STAGES AFTER PLACEMENT
# These run in the grade's tree only. Release 1.2's spare clusters go into the placement on its grid, so that
# the tree, routing and repair see them. A setup repair on placement wires then sizes what synthesis left weak, before the clock tree.
SPARE_GRID ?= $(GRADE_SPARE_GRID)
PLACE_REPAIR_START := $(BUILD)/spares

.PHONY: spares place-repair spare-map check-grade-spares

spares: $(BUILD)/spares/placed.def
place-repair: $(BUILD)/place_repair/placed.def
spare-map: $(BUILD)/final/spare_map.tsv

$(BUILD)/spares/inputs.sha256: FORCE $(BUILD)/place/placed.def
	@$(STAMP) $@ $(BUILD)/place/placed.odb $(BUILD)/floorplan/floorplan_data.tcl $(BUILD)/kit/kit.json \
	  flow/grade_spares.tcl $(SPARE_GRID) constraints/func.sdc /opt/signoff/sdc.tcl \
	  --value "FLOW_THREADS=$(FLOW_THREADS)" --value "$(PNR_VERSION)"

$(BUILD)/spares/placed.def: $(BUILD)/spares/inputs.sha256
	rm -f $(BUILD)/spares/placed.odb $(BUILD)/spares/placed.def $(BUILD)/spares/spares.tsv
	FLOW_OUT=$(BUILD)/spares FLOW_PLACE=$(BUILD)/place FLOW_FLOORPLAN=$(BUILD)/floorplan FLOW_THREADS=$(FLOW_THREADS) \
	  SPARE_GRID=$(SPARE_GRID) $(RUN) $(PNR_TOOL) -exit flow/grade_spares.tcl > $(BUILD)/spares/log.txt 2>&1 \
	  || (grep -h "^spares: STOP" $(BUILD)/spares/log.txt; tail -20 $(BUILD)/spares/log.txt; exit 1)
	@grep -h "^spares: \|^Design area" $(BUILD)/spares/log.txt | cut -c 1-240
	$(PYTHON) flow/check_no_slvt.py $@ > $(BUILD)/spares/vt_mix.txt || (cat $(BUILD)/spares/vt_mix.txt; exit 1)

# The map describes the final layout: cluster places after the tree, routing and repair, and each flop's leaf.
$(BUILD)/final/spare_map.tsv: $(BUILD)/final/final.def flow/spare_map.py $(BUILD)/kit/kit.json
	$(PYTHON) flow/spare_map.py $< --kit $(BUILD)/kit --out $@

check-grade-spares: $(BUILD)/final/spare_map.tsv
	$(PYTHON) flow/check_spares.py $(BUILD)/final/final.def --map $< --chains $(BUILD)/place/scan_chains.json \
	  --kit $(BUILD)/kit

$(BUILD)/place_repair/inputs.sha256: FORCE $(PLACE_REPAIR_START)/placed.def
	@$(STAMP) $@ $(PLACE_REPAIR_START)/placed.odb $(BUILD)/floorplan/floorplan_data.tcl $(BUILD)/kit/kit.json \
	  flow/place_repair.tcl constraints/func.sdc --value "FLOW_THREADS=$(FLOW_THREADS)" --value "$(PNR_VERSION)"

$(BUILD)/place_repair/placed.def: $(BUILD)/place_repair/inputs.sha256
	FLOW_OUT=$(BUILD)/place_repair FLOW_START=$(PLACE_REPAIR_START) FLOW_FLOORPLAN=$(BUILD)/floorplan \
	  FLOW_THREADS=$(FLOW_THREADS) $(RUN) $(PNR_TOOL) -exit flow/place_repair.tcl > $(BUILD)/place_repair/log.txt 2>&1 \
	  || (tail -40 $(BUILD)/place_repair/log.txt; exit 1)
	@grep -h "^tns\|^wns\|^worst slack\|^Design area\|RSZ-00[45]" $(BUILD)/place_repair/log.txt
	$(PYTHON) flow/check_no_slvt.py $@ > $(BUILD)/place_repair/vt_mix.txt || (cat $(BUILD)/place_repair/vt_mix.txt; exit 1)

# ENDPOINTS BY GROUP AT PLACEMENT
# Every endpoint under 101 ps at SS, before and after the placement repair, grouped as in the placement records.
.PHONY: endpoint-slack

endpoint-slack: $(BUILD)/place/endpoint_slack.tsv $(BUILD)/place_repair/endpoint_slack.tsv
	for stage in place place_repair; do echo "== $$stage"; $(PYTHON) flow/slack_groups.py $(BUILD)/$$stage/endpoint_slack.tsv; done

$(BUILD)/%/endpoint_slack.tsv: $(BUILD)/%/placed.def flow/endpoint_slack.tcl
	SLACK_DB=$(BUILD)/$*/placed.odb SLACK_OUT=$@ SLACK_MARGIN=101 FLOW_THREADS=$(FLOW_THREADS) \
	  $(PNR_TOOL) -exit flow/endpoint_slack.tcl > $(BUILD)/$*/endpoint_slack.log 2>&1 \
	  || (tail -20 $(BUILD)/$*/endpoint_slack.log; exit 1)
