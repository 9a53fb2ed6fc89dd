# The 1.11 GHz part on new base layers (release 1.4): release 2.1's RTL, with the repaired write skid, laid
# out anew at 900.9 ps with the grade's flow, outline, pins, pin order and spare grid, and signed off against
# the 1.11 GHz limits. Its flow runs in a tree of its own, made like the grade's, whose rtl/ and tb/ are its own
# patched copy and whose functional constraints are the 1.11 GHz ones of this checkout. The copy's RTL is the
# grade's; its bench adds the 1.11 GHz short-burst streams (rev/skid_tb.patch).
REV := $(BUILD)/rev
REV_SRC := $(REV)/src
REV_TREE := $(REV)/tree
REV_FLOW := $(REV)/work
REV_PATCHES := $(GRADE_PATCHES) rev/skid_tb.patch
REV_CONFIG := signoff/tephra_ebuf_rev.toml
REV_PERIOD_NS := $(SIM_PERIOD_NS)
REV_MAKE = $(MAKE) --no-print-directory -C $(REV_TREE) BUILD=build CHECK_STAGE=final CONFIG=$(REV_CONFIG) \
  PATH_RECORD_final=runs/rev-paths.rst CTS_START=build/place_repair FINAL_HOLD_FLOOR=10 \
  SPARE_GRID=$(GRADE_SPARE_GRID)

.PHONY: rev-src rev-tree rev-bench rev-same-rtl signoff-rev rev-handoff ci-rev rev-own-checks

# PATCHED COPY
rev-src: $(REV_SRC)/applied.txt $(REV)/design.json

$(REV)/src.sha256: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(REV_PATCHES) $(RTL_FILES) $(TB_FILES)

$(REV_SRC)/applied.txt: $(REV)/src.sha256
	$(call patched_copy,$(REV_SRC),$(REV_PATCHES),rev)

$(REV)/design.json: $(REV_SRC)/applied.txt design.json flow/eco_design.py
	$(PYTHON) flow/eco_design.py design.json --source $(REV_SRC) --out $@ --period clk_core=$(REV_PERIOD_NS) \
	  --sdc constraints/func.sdc

# The revision's RTL is release 2.1's, file for file.
rev-same-rtl: grade-src rev-src
	for file in $(RTL_FILES); do cmp $(GRADE_SRC)/$$file $(REV_SRC)/$$file || exit 1; done
	@echo "rev-same-rtl: $(words $(RTL_FILES)) RTL files equal to release 2.1's copy"

# FLOW TREE
rev-tree: $(REV_TREE)/tree.txt

$(REV_TREE)/tree.txt: $(REV_SRC)/applied.txt constraints/func.sdc constraints/shift.sdc
	$(call flow_tree,$(REV_TREE),$(REV_FLOW),$(REV_SRC),constraints/func.sdc)

# Any stage or own check of the tree: make rev-run-TARGET
rev-run-%: $(REV_TREE)/tree.txt
	$(REV_MAKE) $*

# BENCH ON THE REVISION'S COPY
# The locked bench at 900.9 ps with the grade's checkers beside it, as the grade's bench runs them.
rev-bench: $(REV_SRC)/applied.txt
	$(MAKE) --no-print-directory bench SIM_DIR=$(REV)/sim SIM_PERIOD_NS=$(REV_PERIOD_NS) \
	  SIM_SOURCES="$(call copy_sim_sources,$(REV_SRC)) $(GRADE_BENCH_FILES)"

# SIGN-OFF
# Own checks in the revision's tree and its sign-off from here. Its hand-off set carries its spare map and is
# held to release 1.0's pins and outline, as the grade's is. Its sign-off applies the release bars of release
# 1.4, so that one run of the command judges the layout and leaves nothing open.
REV_OWN_CHECKS = $(OWN_CHECKS) check-grade-spares
REV_HANDOFF_MAKE = $(REV_MAKE) HANDOFF_SPARE_MAP=build/final/spare_map.tsv HANDOFF_COMPARE=$(abspath $(BUILD))/handoff

rev-own-checks:
	$(if $(filter-out $(REV_OWN_CHECKS),$(OWN_CHECKS)),\
	  $(error the revision's own checks [$(REV_OWN_CHECKS)] lack some of every layout's [$(OWN_CHECKS)]))
	@echo "own checks of the 1.11 GHz revision: $(REV_OWN_CHECKS)"

rev-handoff: rev-src rev-tree $(BUILD)/handoff/files.sha256
	$(REV_HANDOFF_MAKE) handoff

signoff-rev: rev-src rev-tree rev-own-checks $(BUILD)/handoff/files.sha256
	status=0; \
	$(REV_HANDOFF_MAKE) handoff picture path-report || status=1; \
	for check in $(REV_OWN_CHECKS); do \
	  $(REV_MAKE) $$check || { echo "own check $$check FAILED on the revision's layout"; status=1; }; \
	done; \
	$(REV_MAKE) xcheck SIM_PERIOD_NS=$(REV_PERIOD_NS) || { echo "own check xcheck FAILED on the revision's RTL"; status=1; }; \
	signoff run $(REV_CONFIG) --release || status=1; \
	exit $$status

# CI
# The revision's flow at full size through the final repair with its route and floorplan checks, then side by
# side scan shift with equivalence, its bench, the spare check and the early and function groups of its
# configuration.
REV_CI_THREADS := 4
REV_CHECK_MAKE = $(REV_MAKE) CHECK_THREADS=$(REV_CI_THREADS)

ci-rev: rev-src rev-tree rev-same-rtl
	$(REV_CHECK_MAKE) check-final
	cd $(REV_TREE) && $(PYTHON) flow/check_floorplan.py build/place_repair/placed.def --chains build/place/scan_chains.json
	status=0; pids=""; \
	$(foreach job,$(REV_CI_JOBS),($(REV_CI_COMMAND_$(job))) > $(BUILD)/logs/rev-$(job).log 2>&1 & pids="$$pids $$!";) \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for job in $(REV_CI_JOBS); do echo "== rev $$job"; cat $(BUILD)/logs/rev-$$job.log; done; \
	exit $$status

REV_CI_JOBS := netlist benches spares early function
REV_CI_COMMAND_netlist = $(REV_CHECK_MAKE) scan-shift equivalence
REV_CI_COMMAND_benches = $(MAKE) --no-print-directory -j $(REV_CI_THREADS) rev-bench
REV_CI_COMMAND_spares = $(REV_CHECK_MAKE) check-grade-spares
REV_CI_COMMAND_early = signoff run $(REV_CONFIG) --early $(REV_FLOW)/place_repair/placed.def --out $(BUILD)/signoff/rev-early
REV_CI_COMMAND_function = signoff run $(REV_CONFIG) --only lock,design,bench -j $(REV_CI_THREADS) \
  --out $(BUILD)/signoff/rev-function

# RATE SEARCH, OUTSIDE CI
# The short-burst run with a stream set by its arguments, built once in Verilator on a copy of the revision's
# RTL and bench with rev/rate_search_tb.patch, then run over the lists of tools/rate_search.py at 900.9 ps and
# 800 ps. RATE_SEARCH_COPY names another patched copy (release 1.3's, say) to search instead.
RATE_SEARCH := $(REV)/rate_search
RATE_SEARCH_COPY ?= $(REV_SRC)
RATE_SEARCH_JOBS ?= 12
RATE_SEARCH_LISTS ?= single mixed front
RATE_SEARCH_EVERY ?= 1

.PHONY: rate-search
rate-search: $(if $(filter $(REV_SRC),$(RATE_SEARCH_COPY)),$(REV_SRC)/applied.txt)
	rm -rf $(RATE_SEARCH) && mkdir -p $(RATE_SEARCH)
	cp -r $(RATE_SEARCH_COPY)/rtl $(RATE_SEARCH_COPY)/tb $(RATE_SEARCH)/
	patch -s -p1 --no-backup-if-mismatch -d $(RATE_SEARCH) < rev/rate_search_tb.patch
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(RATE_SEARCH)/obj --prefix Vbench \
	  --top-module tephra_ebuf_tb -o bench --x-initial unique --x-assign unique -j $(RATE_SEARCH_JOBS) \
	  $(patsubst rtl/%,$(RATE_SEARCH)/rtl/%,$(RTL_FILES)) $(SIM_MODELS) $(RATE_SEARCH)/tb/tephra_ebuf_tb.sv \
	  > $(RATE_SEARCH)/build.log 2>&1 || { tail -20 $(RATE_SEARCH)/build.log; exit 1; }
	$(PYTHON) tools/rate_search.py --bench $(RATE_SEARCH)/obj/bench --out $(RATE_SEARCH) --jobs $(RATE_SEARCH_JOBS) \
	  --lists $(RATE_SEARCH_LISTS) --every $(RATE_SEARCH_EVERY) | tee $(RATE_SEARCH)/summary.txt
