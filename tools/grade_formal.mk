# Sequential proof in SymbiYosys that the grade's write skid and bank controls equal release 1.3's at their
# pins. The miter and .sby file are in grade/formal, with the clock and clock gate models of eco/mutants.
GRADE_FORMAL ?= $(BUILD)/grade/formal
GRADE_FORMAL_RTL := ebuf_write_skid.sv ebuf_bank_control.sv ebuf_clock_gate.sv
GRADE_FORMAL_FILES := grade/formal/skid_bank.sby grade/formal/pair_miter.sv grade/formal/release_pair.sv \
  grade/formal/grade_pair.sv eco/mutants/formal_clock.v eco/mutants/formal_clock_stub.sv eco/mutants/formal_icg.sv

# A grade copy named on the command line is taken as it is. The default one is made from the grade's patch.
GRADE_FORMAL_COPY := $(if $(filter command line,$(origin GRADE_SRC)),,$(GRADE_SRC)/applied.txt)

.PHONY: grade-skid-proof

# Both tasks run side by side: a bounded check of 20 cycles and the k-induction proof. GRADE_PROOF_TASKS picks
# some of them; CI runs the k-induction alone, which holds at every depth. The grade's copy has every module
# renamed to NAME_grade so that both copies elaborate together.
GRADE_PROOF_TASKS ?=

grade-skid-proof: $(GRADE_FORMAL_FILES) $(ECO3_SRC)/applied.txt $(GRADE_FORMAL_COPY)
	rm -rf $(GRADE_FORMAL) && mkdir -p $(GRADE_FORMAL)/release_rtl $(GRADE_FORMAL)/grade_rtl
	cp $(addprefix $(ECO3_SRC)/rtl/,$(GRADE_FORMAL_RTL)) $(GRADE_FORMAL)/release_rtl/
	for file in $(GRADE_FORMAL_RTL); do \
	  sed -E 's/\<(ebuf_[a-z_]+)\>/\1_grade/g' $(GRADE_SRC)/rtl/$$file > $(GRADE_FORMAL)/grade_rtl/$$file || exit 1; \
	done
	cp $(GRADE_FORMAL_FILES) $(GRADE_FORMAL)/
	@cd $(GRADE_FORMAL) && status=0; \
	  /usr/bin/time -f "%e s" -o time.txt -q sby -j 3 -f skid_bank.sby $(GRADE_PROOF_TASKS) > sby.log 2>&1 || status=$$?; \
	  grep -h "summary\|DONE\|Assert failed\|failed assertion" sby.log | cut -c 1-300 || true; \
	  echo "grade-skid-proof: sby exit $$status after $$(tail -1 time.txt)"; exit $$status

# Proof of the grade's mutant survivor seed 2, 96 (the length of a replay loaded in every cycle but a start):
# a miter of the grade's bank control against its copy with the patch, every module of the copy renamed to
# NAME_mutant. GRADE_MUTANT_PATCH names another patch, such as a wrong copy that the proof must fail.
GRADE_MUTANT_FORMAL ?= $(BUILD)/grade/mutant-formal
GRADE_MUTANT_PATCH ?= grade/formal/seed2-96.patch
GRADE_MUTANT_FILES := grade/formal/seed2-96.sby grade/formal/bank_miter.sv eco/mutants/formal_clock.v \
  eco/mutants/formal_clock_stub.sv eco/mutants/formal_icg.sv

.PHONY: grade-mutant-proof-96

grade-mutant-proof-96: $(GRADE_MUTANT_FILES) $(GRADE_MUTANT_PATCH) $(GRADE_FORMAL_COPY)
	rm -rf $(GRADE_MUTANT_FORMAL) && mkdir -p $(GRADE_MUTANT_FORMAL)/gold_rtl $(GRADE_MUTANT_FORMAL)/mutant_rtl \
	  $(GRADE_MUTANT_FORMAL)/patched/rtl
	cp $(GRADE_SRC)/rtl/ebuf_bank_control.sv $(GRADE_SRC)/rtl/ebuf_clock_gate.sv $(GRADE_MUTANT_FORMAL)/gold_rtl/
	cp $(GRADE_SRC)/rtl/ebuf_bank_control.sv $(GRADE_MUTANT_FORMAL)/patched/rtl/
	patch -p1 --no-backup-if-mismatch -d $(GRADE_MUTANT_FORMAL)/patched < $(GRADE_MUTANT_PATCH)
	cmp -s $(GRADE_SRC)/rtl/ebuf_bank_control.sv $(GRADE_MUTANT_FORMAL)/patched/rtl/ebuf_bank_control.sv \
	  && { echo "grade-mutant-proof-96: the patch changes nothing"; exit 1; } || true
	for file in patched/rtl/ebuf_bank_control.sv gold_rtl/ebuf_clock_gate.sv; do \
	  sed -E 's/\<(ebuf_[a-z_]+)\>/\1_mutant/g' $(GRADE_MUTANT_FORMAL)/$$file \
	    > $(GRADE_MUTANT_FORMAL)/mutant_rtl/$$(basename $$file) || exit 1; \
	done
	cp $(GRADE_MUTANT_FILES) $(GRADE_MUTANT_FORMAL)/
	@cd $(GRADE_MUTANT_FORMAL) && status=0; \
	  /usr/bin/time -f "%e s" -o time.txt -q sby -f seed2-96.sby > sby.log 2>&1 || status=$$?; \
	  grep -h "summary\|DONE\|Assert failed\|failed assertion" sby.log | cut -c 1-300 || true; \
	  echo "grade-mutant-proof-96: sby exit $$status after $$(tail -1 time.txt)"; exit $$status
