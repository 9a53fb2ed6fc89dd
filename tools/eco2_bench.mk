# ECO 2 keeps ECO 1's patched RTL and bench. The surviving mutants of ECO 1's bench are proved in eqcheck
# where it can, each on a gatesyn netlist of its mutant copy.

.PHONY: eco2-design mutant-proofs

# DESIGN DESCRIPTION
# No test was added for ECO 2, so its description is ECO 1's, with the patched RTL and ECO 1's bench.
eco2-design: $(ECO2)/design.json

$(ECO2)/design.json: $(ECO_SRC)/applied.txt design.json flow/eco_design.py
	$(PYTHON) flow/eco_design.py design.json --source $(ECO_SRC) --out $@

# MUTANT PROOFS
# A mutant copy is ECO 1's patched RTL with one patch of eco/mutants. Its unit is synthesized with the
# stages kept, and the netlist is proved against the mutant's RTL and then against the unmutated RTL, with
# the same job. Both must exit 0. The unit is the smallest module that holds the change and the logic that
# hides it, so a pass holds for every instance of that module.
MUTANT := $(ECO2)/mutants
MUTANT_PROOFS := seed2-15 seed3-14
MUTANT_PATCHES ?= eco/mutants
MUTANT_THREADS ?= 4
MUTANT_BUDGET_S ?= 600
MUTANT_LIBS = $(realpath $(sort $(wildcard $(BUILD)/kit/lib/SS/*.lib)))
MUTANT_MACRO_LIBS = $(realpath $(sort $(wildcard $(BUILD)/kit/macros/*.lib)))
MUTANT_EMPTY :=
MUTANT_LIST_SEPARATOR := ,$(MUTANT_EMPTY) $(MUTANT_EMPTY)

# Jobs, one line per key between bars. Scan is held off, as in the block's own proof.
MUTANT_JOB_FUNC := mode: strict|registers: free|clock: [clk]|constants: {scan_mode: 0}
MUTANT_JOB_RESET := mode: reset|reset: {reset: 1}|reset_cycles: 1|clock: [clk]|constants: {scan_en: 0}

# Scan-mode reset bypass of a reset synchronizer (bridge and APB side)
MUTANT_UNIT_seed2-15 := ebuf_reset_synchronizer
MUTANT_RTL_seed2-15 := ebuf_reset_synchronizer.sv
MUTANT_JOB_seed2-15 := $(MUTANT_JOB_FUNC)
MUTANT_UNIT_seed3-14 := $(MUTANT_UNIT_seed2-15)
MUTANT_RTL_seed3-14 := $(MUTANT_RTL_seed2-15)
MUTANT_JOB_seed3-14 := $(MUTANT_JOB_FUNC)

# No answer from eqcheck within its budget (run record); these four are proved by make mutant-formal, and
# seed2-98 is not equal. The settings stay so that the attempts can be run again. The descriptor macro of
# seed2-13 is read from its model, because the change is at its pins.
MUTANT_QUEUE_RTL := ebuf_descriptor_queue.sv ebuf_descriptor_ram.sv ebuf_clock_gate.sv
MUTANT_UNIT_seed2-13 := ebuf_descriptor_queue
MUTANT_RTL_seed2-13 := $(MUTANT_QUEUE_RTL)
MUTANT_MODELS_seed2-13 := tb/models/fakeram7_64x28.sv
MUTANT_JOB_seed2-13 := $(MUTANT_JOB_RESET)
MUTANT_UNIT_seed3-0 := ebuf_descriptor_queue
MUTANT_RTL_seed3-0 := $(MUTANT_QUEUE_RTL)
MUTANT_JOB_seed3-0 := $(MUTANT_JOB_RESET)
MUTANT_UNIT_seed2-98 := ebuf_write_assembler
MUTANT_RTL_seed2-98 := ebuf_write_assembler.sv ebuf_clock_gate.sv
MUTANT_JOB_seed2-98 := $(MUTANT_JOB_RESET)
MUTANT_PORT_RTL := ebuf_port.sv ebuf_write_assembler.sv ebuf_write_skid.sv ebuf_bank_control.sv ebuf_descriptor_queue.sv \
  ebuf_descriptor_ram.sv ebuf_line_ram.sv ebuf_clock_gate.sv
MUTANT_UNIT_seed2-95 := ebuf_port
MUTANT_RTL_seed2-95 := $(MUTANT_PORT_RTL)
MUTANT_JOB_seed2-95 := $(MUTANT_JOB_RESET)
MUTANT_UNIT_seed2-100 := ebuf_port
MUTANT_RTL_seed2-100 := $(MUTANT_PORT_RTL)
MUTANT_JOB_seed2-100 := $(MUTANT_JOB_RESET)

mutant-proofs: $(addprefix mutant-proof-,$(MUTANT_PROOFS))

# One mutant: make mutant-proof-NAME, with NAME.patch in MUTANT_PATCHES
mutant-proof-%: $(MUTANT_PATCHES)/%.patch $(ECO_SRC)/applied.txt $(BUILD)/kit/kit.json FORCE
	$(if $(MUTANT_UNIT_$*),,$(error no proof unit is set for mutant $*))
	rm -rf $(MUTANT)/$* && mkdir -p $(MUTANT)/$*/in
	cp -r $(ECO_SRC)/rtl $(MUTANT)/$*/
	patch -p1 --no-backup-if-mismatch -d $(MUTANT)/$* < $< > $(MUTANT)/$*/applied.txt \
	  || { cat $(MUTANT)/$*/applied.txt; echo "mutant $*: $< does not apply"; exit 1; }
	$(call MUTANT_REF,$*,unmutated,$(addprefix $(ECO_SRC)/rtl/,$(MUTANT_RTL_$*)))
	$(call MUTANT_REF,$*,mutant,$(addprefix $(MUTANT)/$*/rtl/,$(MUTANT_RTL_$*)))
	$(SYNTH_TOOL) --top $(MUTANT_UNIT_$*) $(addprefix --lib ,$(call MUTANT_UNIT_LIBS,$*)) --same-polarity \
	  --threads $(MUTANT_THREADS) --stages $(MUTANT)/$*/in/stages -o $(MUTANT)/$*/in/netlist.v \
	  $(addprefix $(MUTANT)/$*/rtl/,$(MUTANT_RTL_$*)) $(MUTANT_MODELS_$*) > $(MUTANT)/$*/synth.log 2>&1 \
	  || { tail -20 $(MUTANT)/$*/synth.log; exit 1; }
	@$(call MUTANT_PROOF,$*,mutant)
	@$(call MUTANT_PROOF,$*,unmutated)

# The macros stay boxes unless the unit reads a model in their place.
MUTANT_UNIT_LIBS = $(MUTANT_LIBS) $(if $(MUTANT_MODELS_$(1)),,$(MUTANT_MACRO_LIBS))

# Reference of one side: $(1) mutant, $(2) side, $(3) sources
MUTANT_REF = $(CHECK_REF_TOOL) ref --top $(MUTANT_UNIT_$(1)) --lib "$(call MUTANT_UNIT_LIBS,$(1))" \
  --findings $(MUTANT)/$(1)/in/$(2).v.found -o $(MUTANT)/$(1)/in/$(2).v $(3) $(MUTANT_MODELS_$(1)) \
  > $(MUTANT)/$(1)/$(2)_ref.log 2>&1 || { tail -20 $(MUTANT)/$(1)/$(2)_ref.log; exit 1; }

# Proof of the netlist against one side's reference. eqcheck refuses linked paths and inputs in its own
# folder, so it runs in the real folder with the inputs in in/.
MUTANT_PROOF = cd $$(realpath $(MUTANT)/$(1)); \
	{ echo "input_paths:"; \
	  echo "  - ['in/$(2).v', 'in/$(2).v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/$(2).v.boxes']"; \
	  echo "verilog_design1_top: '$(MUTANT_UNIT_$(1))'"; \
	  echo "verilog_design2_top: '$(MUTANT_UNIT_$(1))'"; \
	  echo "liberty_files: [$(subst $(MUTANT_EMPTY) $(MUTANT_EMPTY),$(MUTANT_LIST_SEPARATOR),$(strip $(patsubst %,'%',$(call MUTANT_UNIT_LIBS,$(1)))))]"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: $(MUTANT_BUDGET_S)"; \
	  echo "threads: $(MUTANT_THREADS)"; \
	  echo "report_json: $(2).json"; \
	  echo "log_file: $(2).log"; \
	  echo "$(MUTANT_JOB_$(1))" | tr '|' '\n'; } > $(2).yaml; \
	status=0; /usr/bin/time -v -o $(2).time $(CHECK_EQ_TOOL) --config $(2).yaml > $(2).txt 2>&1 || status=$$?; \
	grep -h "Verdict\|Found difference" $(2).txt | cut -c 1-400 || true; \
	grep -h "Elapsed" $(2).time || true; \
	echo "mutant $(1): exit $$status, netlist against the $(2) RTL"; exit $$status
