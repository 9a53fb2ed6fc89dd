# The scan shift simulation runs in Poppy, and the proof of the checked netlist against the RTL in eqcheck.
CHECK_THREADS ?= 4
CHECK_SIM_TOOL := poppy
CHECK_REF_TOOL := gatesyn
CHECK_EQ_TOOL := eqcheck
CHECK_REF_VERSION := $(shell $(CHECK_REF_TOOL) --version)

.PHONY: tool-check scan-shift equivalence

# TOOLS ON THE MACHINE
tool-check:
	@for tool in python3 verilator yosys openroad signoff $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) $(CHECK_EQ_TOOL); do \
	  command -v $$tool > /dev/null 2>&1 || { echo "missing tool: $$tool"; exit 1; }; \
	done

# CHECKED NETLIST
# Both checks take the netlist of the layout under check (CHECK_STAGE in flow.mk). A missing netlist stops
# them rather than let another stage's file stand in, which may be older than the layout just built.
$(CHECK_NETLIST): $(CHECK_DEF)
	@test -f $@ || { echo "no netlist $@ from the $(CHECK_STAGE) stage"; exit 1; }

# SCAN SHIFT SIMULATION
# The script fills in {files} and {top}. The cells are its own models, written from the Liberty functions.
SCAN_SIM_DIR := $(CHECK_OUT)/scan_sim
SCAN_SIM_COMMAND = $(CHECK_SIM_TOOL) sim -f {files} --top {top} --seed 1 --threads $(CHECK_THREADS) \
  --build-threads $(CHECK_THREADS)

scan-shift: $(CHECK_NETLIST) $(BUILD)/kit/kit.json
	@mkdir -p $(SCAN_SIM_DIR)
	$(PYTHON) flow/scan_shift.py --netlist $(CHECK_NETLIST) --chains $(BUILD)/place/scan_chains.json \
	  --liberty $(BUILD)/kit/lib/TT/*.lib $(BUILD)/kit/macros/*.lib --out $(SCAN_SIM_DIR) \
	  --simulator "$(SCAN_SIM_COMMAND)" | tee $(SCAN_SIM_DIR)/result.txt

# EQUIVALENCE OF THE CHECKED NETLIST WITH THE RTL
# Scan is compared in functional mode: scan_en and scan_mode are held low, and scan_out, which the RTL ties
# low, is taken off both designs. The ECO's netlist is held to the patched RTL, with the hints of the patched
# copy's synthesis. The patched sources are named in tools/eco.mk, which is read after this file, so they are
# expanded in the recipes only.
EQ_DIR := $(CHECK_OUT)/eqcheck
EQ_BUDGET_S ?= 600
# ECO 3's stage is held to its own patched copy.
EQ_PATCHED_STAGES := eco eco2 eco3
EQ_COPY := $(if $(filter eco3,$(CHECK_STAGE)),eco3,eco)
EQ_SYNTH := $(if $(filter $(EQ_PATCHED_STAGES),$(CHECK_STAGE)),$(BUILD)/$(EQ_COPY)/synth,$(BUILD)/synth)
EQ_PATCHED := $(if $(filter $(EQ_PATCHED_STAGES),$(CHECK_STAGE)),$(BUILD)/$(EQ_COPY)/src/applied.txt)
EQ_RTL_FILES = $(if $(filter eco3,$(CHECK_STAGE)),$(ECO3_RTL_FILES),$(if $(filter $(EQ_PATCHED_STAGES),$(CHECK_STAGE)),$(ECO_RTL_FILES),$(RTL_FILES)))

$(EQ_DIR)/ref/inputs.sha256: FORCE $(BUILD)/kit/kit.json $(EQ_PATCHED)
	@$(STAMP) $@ $(EQ_RTL_FILES) $(BUILD)/kit/kit.json --value "SKID_LINES=$(SKID_LINES)" --value "$(CHECK_REF_VERSION)"

$(EQ_DIR)/ref/ref.v: $(EQ_DIR)/ref/inputs.sha256
	$(CHECK_REF_TOOL) ref --top tephra_ebuf -G SKID_LINES=$(SKID_LINES) --remove-port scan_out \
	  --lib "$$(echo $(BUILD)/kit/lib/SS/*.lib $(BUILD)/kit/macros/*.lib)" \
	  --threads $(CHECK_THREADS) --findings $@.found -o $@ $(EQ_RTL_FILES) > $(@D)/log.txt 2>&1 \
	  || (tail -20 $(@D)/log.txt; exit 1)

# The ECO's netlist comes from a patched layout, not from the synthesis whose stages guide the proof, and a
# single proof against the patched RTL found no relation between the registers within its budget. It is
# proved in two steps instead, each of which must exit 0: the patched RTL against the resynthesized netlist
# with that synthesis's hints, and then the resynthesized netlist against the ECO's netlist, gate for gate.
EQ_JOB = $(PYTHON) tools/eqcheck_job.py --reference $(EQ_DIR)/ref/ref.v --top tephra_ebuf \
  --liberty $(BUILD)/kit/lib/SS/*.lib $(BUILD)/kit/macros/*.lib --clock clk_core --clock clk_apb \
  --constant scan_en=0 --constant scan_mode=0 --remove-port scan_out --budget $(EQ_BUDGET_S) --threads $(CHECK_THREADS)
EQ_RUN = cd $$(realpath $(1)); status=0; \
	/usr/bin/time -v -o time.txt $(CHECK_EQ_TOOL) --config job.yaml > run.txt 2>&1 || status=$$?; \
	grep -h "Verdict\|Found difference\|suspect" run.txt | cut -c 1-400 || true; \
	grep -h "Elapsed\|Maximum resident" time.txt || true; \
	echo "equivalence: exit $$status on $(2)"; exit $$status

equivalence: $(CHECK_NETLIST) $(EQ_DIR)/ref/ref.v $(EQ_SYNTH)/tephra_ebuf.v
ifneq ($(filter $(EQ_PATCHED_STAGES),$(CHECK_STAGE)),)
	$(EQ_JOB) --netlist $(EQ_SYNTH)/tephra_ebuf.v --stages $(EQ_SYNTH)/stages --out $(EQ_DIR)/rtl
	$(call EQ_RUN,$(EQ_DIR)/rtl,$(EQ_SYNTH)/tephra_ebuf.v against the patched RTL)
	$(EQ_JOB) --netlist $(CHECK_NETLIST) --golden-netlist $(EQ_SYNTH)/tephra_ebuf.v --out $(EQ_DIR)/netlist
	$(call EQ_RUN,$(EQ_DIR)/netlist,$(CHECK_NETLIST) against $(EQ_SYNTH)/tephra_ebuf.v)
else
	$(EQ_JOB) --netlist $(CHECK_NETLIST) --stages $(EQ_SYNTH)/stages --out $(EQ_DIR)
	$(call EQ_RUN,$(EQ_DIR),$(CHECK_NETLIST))
endif
