# Sequential proofs of ECO 1's listed survivors in SymbiYosys, where eqcheck gave no answer. Each proof is a
# miter of the unit and its mutant copy, written with the .sby file in eco/mutants.
MUTANT_FORMAL := $(BUILD)/eco2/formal
MUTANT_FORMAL_PROOFS := seed2-13 seed2-95 seed2-100 seed3-0
MUTANT_FORMAL_PATCHES ?= eco/mutants
MUTANT_FORMAL_COMMON := eco/mutants/formal_clock.v eco/mutants/formal_clock_stub.sv eco/mutants/formal_icg.sv \
  tb/models/fakeram7_64x28.sv

.PHONY: mutant-formal

# Units and miters
MUTANT_FORMAL_QUEUE := ebuf_descriptor_queue.sv ebuf_descriptor_ram.sv ebuf_clock_gate.sv
MUTANT_FORMAL_RTL_seed3-0 := $(MUTANT_FORMAL_QUEUE)
MUTANT_FORMAL_MITER_seed3-0 := eco/mutants/queue_miter.sv
MUTANT_FORMAL_RTL_seed2-13 := $(MUTANT_FORMAL_QUEUE)
MUTANT_FORMAL_MITER_seed2-13 := eco/mutants/queue_miter.sv
MUTANT_FORMAL_RTL_seed2-100 := ebuf_write_skid.sv ebuf_clock_gate.sv
MUTANT_FORMAL_MITER_seed2-100 := eco/mutants/skid_miter.sv
MUTANT_FORMAL_RTL_seed2-95 := ebuf_bank_control.sv ebuf_clock_gate.sv
MUTANT_FORMAL_MITER_seed2-95 := eco/mutants/bank_miter.sv

mutant-formal: $(addprefix mutant-formal-,$(MUTANT_FORMAL_PROOFS))

# One mutant: make mutant-formal-NAME. The mutant copy is ECO 1's patched RTL plus NAME.patch, with every
# module renamed to NAME_mutant so that both copies elaborate side by side.
mutant-formal-%: eco/mutants/%.sby $(MUTANT_FORMAL_PATCHES)/%.patch $(ECO_SRC)/applied.txt FORCE
	$(if $(MUTANT_FORMAL_RTL_$*),,$(error no formal unit is set for mutant $*))
	rm -rf $(MUTANT_FORMAL)/$* && mkdir -p $(MUTANT_FORMAL)/$*/gold_rtl $(MUTANT_FORMAL)/$*/mutant_rtl
	cp -r $(ECO_SRC)/rtl $(MUTANT_FORMAL)/$*/
	patch -p1 --no-backup-if-mismatch -d $(MUTANT_FORMAL)/$* < $(MUTANT_FORMAL_PATCHES)/$*.patch \
	  > $(MUTANT_FORMAL)/$*/applied.txt || { cat $(MUTANT_FORMAL)/$*/applied.txt; exit 1; }
	cp $(addprefix $(ECO_SRC)/rtl/,$(MUTANT_FORMAL_RTL_$*)) $(MUTANT_FORMAL)/$*/gold_rtl/
	changed=; for file in $(MUTANT_FORMAL_RTL_$*); do \
	  cmp -s $(ECO_SRC)/rtl/$$file $(MUTANT_FORMAL)/$*/rtl/$$file || changed=1; \
	done; test -n "$$changed" || { echo "mutant $*: the patch changes none of $(MUTANT_FORMAL_RTL_$*)"; exit 1; }
	for file in $(addprefix $(MUTANT_FORMAL)/$*/rtl/,$(MUTANT_FORMAL_RTL_$*)) tb/models/fakeram7_64x28.sv; do \
	  sed -E 's/\<(ebuf_[a-z_]+|fakeram7_64x28)\>/\1_mutant/g' $$file > $(MUTANT_FORMAL)/$*/mutant_rtl/$$(basename $$file); \
	done
	cp $< $(MUTANT_FORMAL_COMMON) $(MUTANT_FORMAL_MITER_$*) $(MUTANT_FORMAL)/$*/
	@cd $(MUTANT_FORMAL)/$* && status=0; \
	  /usr/bin/time -f "%e s" -o time.txt -q sby -f $*.sby > sby.log 2>&1 || status=$$?; \
	  grep -h "summary\|DONE\|Assert failed\|failed assertion" sby.log | cut -c 1-300 || true; \
	  echo "mutant $*: sby exit $$status after $$(tail -1 time.txt)"; exit $$status
