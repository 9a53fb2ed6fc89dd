# The scan shift simulation runs in Poppy, and the proof of the checked netlist against the RTL in eqcheck.
CHECK_THREADS ?= 4
CHECK_SIM_TOOL := poppy
CHECK_REF_TOOL := gatesyn
CHECK_EQ_TOOL := eqcheck
CHECK_REF_VERSION := $(shell $(CHECK_REF_TOOL) --version)

.PHONY: scan-shift eqcheck

# CHECKED NETLIST
# Both checks take the netlist of the stage that they follow, the final one unless CHECK_STAGE names the
# routing. A missing netlist stops them rather than let another stage's file stand in, which may be older
# than the layout just built.
CHECK_STAGE ?= final
CHECK_STAGE_DEF_final := $(BUILD)/final/final.def
CHECK_STAGE_DEF_route := $(BUILD)/route/routed.def
CHECK_NETLIST_final := $(BUILD)/final/final.v
CHECK_NETLIST_route := $(BUILD)/route/routed.v
CHECK_NETLIST := $(CHECK_NETLIST_$(CHECK_STAGE))
ifeq ($(CHECK_NETLIST),)
$(error CHECK_STAGE=$(CHECK_STAGE) is not a stage with a netlist (final or route))
endif

$(CHECK_NETLIST): $(CHECK_STAGE_DEF_$(CHECK_STAGE))
	@test -f $@ || { echo "no netlist $@ from the $(CHECK_STAGE) stage"; exit 1; }

# SCAN SHIFT SIMULATION
# The script fills in {files} and {top}. The cells are its own models, written from the Liberty functions.
SCAN_SIM_COMMAND = $(CHECK_SIM_TOOL) sim -f {files} --top {top} --seed 1 --threads $(CHECK_THREADS) \
  --build-threads $(CHECK_THREADS)

scan-shift: $(CHECK_NETLIST) $(BUILD)/kit/kit.json
	@mkdir -p $(BUILD)/scan_sim
	$(PYTHON) flow/scan_shift.py --netlist $(CHECK_NETLIST) --chains $(BUILD)/place/scan_chains.json \
	  --liberty $(BUILD)/kit/lib/TT/*.lib $(BUILD)/kit/macros/*.lib --out $(BUILD)/scan_sim \
	  --simulator "$(SCAN_SIM_COMMAND)" | tee $(BUILD)/scan_sim/result.txt

# EQUIVALENCE OF THE CHECKED NETLIST WITH THE RTL
# Scan is compared in functional mode: scan_en and scan_mode are held low, and scan_out, which the RTL ties
# low, is taken off both designs.
EQ_DIR := $(BUILD)/eqcheck
EQ_BUDGET_S ?= 600

$(EQ_DIR)/ref/inputs.sha256: FORCE $(BUILD)/kit/kit.json
	@$(STAMP) $@ $(RTL_FILES) $(BUILD)/kit/kit.json --value "SKID_LINES=$(SKID_LINES)" --value "$(CHECK_REF_VERSION)"

$(EQ_DIR)/ref/ref.v: $(EQ_DIR)/ref/inputs.sha256
	$(CHECK_REF_TOOL) ref --top tephra_ebuf -G SKID_LINES=$(SKID_LINES) --remove-port scan_out \
	  --lib "$$(echo $(BUILD)/kit/lib/SS/*.lib $(BUILD)/kit/macros/*.lib)" \
	  --threads $(CHECK_THREADS) --findings $@.found -o $@ $(RTL_FILES) > $(@D)/log.txt 2>&1 \
	  || (tail -20 $(@D)/log.txt; exit 1)

eqcheck: $(CHECK_NETLIST) $(EQ_DIR)/ref/ref.v $(BUILD)/synth/tephra_ebuf.v
	$(PYTHON) tools/eqcheck_job.py --netlist $(CHECK_NETLIST) --reference $(EQ_DIR)/ref/ref.v \
	  --stages $(BUILD)/synth/stages --top tephra_ebuf --liberty $(BUILD)/kit/lib/SS/*.lib $(BUILD)/kit/macros/*.lib \
	  --clock clk_core --clock clk_apb --constant scan_en=0 --constant scan_mode=0 --remove-port scan_out \
	  --budget $(EQ_BUDGET_S) --threads $(CHECK_THREADS) --out $(EQ_DIR); \
	cd $$(realpath $(EQ_DIR)); status=0; \
	/usr/bin/time -v -o time.txt $(CHECK_EQ_TOOL) --config job.yaml > run.txt 2>&1 || status=$$?; \
	grep -h "Verdict\|Found difference\|suspect" run.txt | cut -c 1-400 || true; \
	grep -h "Elapsed\|Maximum resident" time.txt || true; \
	echo "eqcheck: exit $$status on $(CHECK_NETLIST)"; exit $$status
