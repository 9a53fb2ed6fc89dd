# ECO 3: a disabled port ends its open burst. Patches on ECO 1's copy, synthesized in gatesyn with the frozen
# script, and a metal-only change in laypnr on ECO 2's routed database with its spare cells.
ECO3 := $(BUILD)/eco3
ECO3_SRC := $(ECO3)/src
ECO3_PATCHES := $(ECO_PATCHES) eco/eco3/rtl.patch eco/eco3/tb.patch
ECO3_RTL_FILES := $(patsubst rtl/%,$(ECO3_SRC)/rtl/%,$(RTL_FILES))

.PHONY: eco3-src eco3-synth eco3-bench

eco3-src: $(ECO3_SRC)/applied.txt $(ECO3)/design.json

# PATCHED COPY
$(ECO3)/src.sha256: FORCE
	@$(STAMP) $@ $(ECO3_PATCHES) $(RTL_FILES) $(TB_FILES)

$(ECO3_SRC)/applied.txt: $(ECO3)/src.sha256
	$(call patched_copy,$(ECO3_SRC),$(ECO3_PATCHES),eco3)

$(ECO3)/design.json: $(ECO3_SRC)/applied.txt design.json flow/eco_design.py
	$(PYTHON) flow/eco_design.py design.json --source $(ECO3_SRC) --out $@

# BENCH ON THE PATCHED COPY
eco3-bench: $(ECO3_SRC)/applied.txt
	$(MAKE) --no-print-directory bench SIM_DIR=$(ECO3)/sim \
	  SIM_SOURCES="$(call copy_sim_sources,$(ECO3_SRC))"

# SYNTHESIS OF THE PATCHED COPY
# The reference of ECO 3's equivalence check.
eco3-synth: $(ECO3)/synth/tephra_ebuf.v

$(ECO3)/synth/inputs.sha256: FORCE $(ECO3_SRC)/applied.txt $(BUILD)/kit/kit.json
	@$(STAMP) $@ tools/synth.tcl constraints/func.sdc /opt/signoff/sdc.tcl $(BUILD)/kit/kit.json $(ECO3_RTL_FILES) \
	  --value "SKID_LINES=$(SKID_LINES)" --value "$(SYNTH_VERSION)"

$(ECO3)/synth/tephra_ebuf.v: $(ECO3)/synth/inputs.sha256
	rm -rf $(ECO3)/synth/stages $@
	$(RUN) $(SYNTH_TOOL) tools/synth.tcl $(ECO3)/synth $(SKID_LINES) $(FLOW_THREADS) $(ECO3_RTL_FILES) \
	  > $(ECO3)/synth/log.txt 2>&1 || (tail -40 $(ECO3)/synth/log.txt; exit 1)
	$(PYTHON) flow/check_no_slvt.py $@ > $(ECO3)/synth/vt_mix.txt || (cat $(ECO3)/synth/vt_mix.txt; exit 1)
	@cat $(ECO3)/synth/vt_mix.txt

# ECO ON ECO 2'S ROUTED DATABASE
# Four sessions: the edit on the database, routing of the changed nets alone in a scratch session read from
# the DEF, the splice of their wiring into the edited DEF, and the checks and timing of the result.
.PHONY: eco3 check-eco3-route

ECO3_SCRIPTS := flow/eco_port_disable.tcl flow/eco_route_changed.tcl flow/splice_routes.py flow/def_to_db.tcl \
  flow/eco_port_disable_final.tcl flow/layout_checks.tcl

eco3: $(ECO3)/final/final.gds

$(ECO3)/final/inputs.sha256: FORCE $(ECO2)/final/final.def
	@$(STAMP) $@ $(ECO2)/final/final.odb $(ECO2)/final/final.spef $(ECO2)/final/spare_map.tsv \
	  $(BUILD)/floorplan/floorplan_data.tcl $(BUILD)/kit/kit.json $(CTS_INPUTS) $(ECO3_SCRIPTS) \
	  --value "FLOW_THREADS=$(FLOW_THREADS)" --value "$(PNR_VERSION)"

$(ECO3)/final/final.def: $(ECO3)/final/inputs.sha256
	cd $(ECO3)/final && rm -f edited.* routed.def spliced.* log.txt final.odb final.def final.v final_pg.v spare_map.tsv
	FLOW_OUT=$(ECO3)/final FLOW_START=$(ECO2)/final FLOW_FLOORPLAN=$(BUILD)/floorplan FLOW_THREADS=$(FLOW_THREADS) \
	  $(PNR_TOOL) -exit flow/eco_port_disable.tcl > $(ECO3)/final/edit_log.txt 2>&1 \
	  || (grep -h "^eco3: STOP" $(ECO3)/final/edit_log.txt; tail -20 $(ECO3)/final/edit_log.txt; exit 1)
	FLOW_OUT=$(ECO3)/final FLOW_FLOORPLAN=$(BUILD)/floorplan FLOW_THREADS=$(FLOW_THREADS) \
	  $(PNR_TOOL) -exit flow/eco_route_changed.tcl > $(ECO3)/final/route_log.txt 2>&1 \
	  || (grep -h "^eco3: STOP" $(ECO3)/final/route_log.txt; tail -20 $(ECO3)/final/route_log.txt; exit 1)
	$(PYTHON) flow/splice_routes.py $(ECO3)/final/edited.def $(ECO3)/final/routed.def \
	  --changed $(ECO3)/final/changed_nets.txt --extended $(ECO3)/final/extended_nets.txt --out $(ECO3)/final/spliced.def
	DEF_IN=$(ECO3)/final/spliced.def DB_OUT=$(ECO3)/final/spliced.odb \
	  $(PNR_TOOL) -exit flow/def_to_db.tcl > $(ECO3)/final/db_log.txt 2>&1 || (tail -20 $(ECO3)/final/db_log.txt; exit 1)
	FLOW_OUT=$(ECO3)/final FLOW_START=$(ECO2)/final FLOW_FLOORPLAN=$(BUILD)/floorplan FLOW_THREADS=$(FLOW_THREADS) \
	  $(RUN) $(PNR_TOOL) -exit flow/eco_port_disable_final.tcl > $(ECO3)/final/log.txt 2>&1 \
	  || (grep -h "^eco3: STOP\|^eco3: .* falls" $(ECO3)/final/log.txt; tail -20 $(ECO3)/final/log.txt; exit 1)
	@grep -h "^eco3: [0-9]\|^eco3: port\|^eco3: .* keeps\|^slack \|^layout check" $(ECO3)/final/edit_log.txt \
	  $(ECO3)/final/route_log.txt $(ECO3)/final/log.txt | cut -c 1-240

$(ECO3)/final/final.gds: $(ECO3)/final/final.def flow/merge_gds.py
	$(PYTHON) flow/merge_gds.py $< $@ --kit $(BUILD)/kit > $(ECO3)/final/merge_gds.log 2>&1 \
	  || (tail -20 $(ECO3)/final/merge_gds.log; exit 1)
	@grep -h "^merge_gds" $(ECO3)/final/merge_gds.log

check-eco3-route: $(ECO3)/final/final.def
	$(PYTHON) flow/check_route.py $(ECO3)/final
