# ECO 1: the lane start rule, as patches on a copy of the frozen sources and a script on the release's layout.
# Synthesis of the patched copy runs in gatesyn with the frozen script, the ECO itself in laypnr.
ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
TB_FILES := $(sort $(wildcard tb/*.sv))

.PHONY: eco-src eco-synth eco-bench

eco-src: $(ECO_SRC)/applied.txt $(ECO)/design.json

# PATCHED COPY
$(ECO)/src.sha256: FORCE
	@$(STAMP) $@ $(ECO_PATCHES) $(RTL_FILES) $(TB_FILES)

$(ECO_SRC)/applied.txt: $(ECO)/src.sha256
	$(call patched_copy,$(ECO_SRC),$(ECO_PATCHES),eco)

$(ECO)/design.json: $(ECO_SRC)/applied.txt design.json flow/eco_design.py
	$(PYTHON) flow/eco_design.py design.json --source $(ECO_SRC) --out $@

# BENCH ON THE PATCHED COPY
eco-bench: $(ECO_SRC)/applied.txt
	$(MAKE) --no-print-directory bench SIM_DIR=$(ECO)/sim \
	  SIM_SOURCES="$(call copy_sim_sources,$(ECO_SRC))"

# SYNTHESIS OF THE PATCHED COPY
# The frozen synthesis script and settings; this netlist is the reference of the ECO's equivalence check.
eco-synth: $(ECO)/synth/tephra_ebuf.v

$(ECO)/synth/inputs.sha256: FORCE $(ECO_SRC)/applied.txt $(BUILD)/kit/kit.json
	@$(STAMP) $@ tools/synth.tcl constraints/func.sdc /opt/signoff/sdc.tcl $(BUILD)/kit/kit.json $(ECO_RTL_FILES) \
	  --value "SKID_LINES=$(SKID_LINES)" --value "$(SYNTH_VERSION)"

$(ECO)/synth/tephra_ebuf.v: $(ECO)/synth/inputs.sha256
	rm -rf $(ECO)/synth/stages $@
	$(RUN) $(SYNTH_TOOL) tools/synth.tcl $(ECO)/synth $(SKID_LINES) $(FLOW_THREADS) $(ECO_RTL_FILES) \
	  > $(ECO)/synth/log.txt 2>&1 || (tail -40 $(ECO)/synth/log.txt; exit 1)
	$(PYTHON) flow/check_no_slvt.py $@ > $(ECO)/synth/vt_mix.txt || (cat $(ECO)/synth/vt_mix.txt; exit 1)
	@cat $(ECO)/synth/vt_mix.txt

# ECO ON THE RELEASE'S ROUTED DATABASE
.PHONY: eco check-eco-route

eco: $(ECO)/final/final.gds

$(ECO)/final/inputs.sha256: FORCE $(BUILD)/final/final.def
	@$(STAMP) $@ $(BUILD)/final/final.odb $(BUILD)/final/final.spef $(BUILD)/floorplan/floorplan_data.tcl \
	  $(BUILD)/kit/kit.json $(CTS_INPUTS) flow/eco_lane.tcl flow/layout_checks.tcl \
	  --value "FLOW_THREADS=$(FLOW_THREADS)" --value "$(PNR_VERSION)"

$(ECO)/final/final.def: $(ECO)/final/inputs.sha256
	rm -f $(ECO)/final/final.odb $(ECO)/final/final.def $(ECO)/final/final.v $(ECO)/final/final_pg.v
	FLOW_OUT=$(ECO)/final FLOW_START=$(BUILD)/final FLOW_FLOORPLAN=$(BUILD)/floorplan FLOW_THREADS=$(FLOW_THREADS) \
	  $(RUN) $(PNR_TOOL) -exit flow/eco_lane.tcl > $(ECO)/final/log.txt 2>&1 \
	  || (grep -h "^eco:" $(ECO)/final/log.txt; tail -20 $(ECO)/final/log.txt; exit 1)
	@grep -h "^eco:\|^slack \|^layout check" $(ECO)/final/log.txt | cut -c 1-240
	@$(PYTHON) flow/stage_times.py $(ECO)/final

$(ECO)/final/final.gds: $(ECO)/final/final.def flow/merge_gds.py
	$(PYTHON) flow/merge_gds.py $< $@ --kit $(BUILD)/kit > $(ECO)/final/merge_gds.log 2>&1 \
	  || (tail -20 $(ECO)/final/merge_gds.log; exit 1)
	@grep -h "^merge_gds" $(ECO)/final/merge_gds.log

check-eco-route: $(ECO)/final/final.def
	$(PYTHON) flow/check_route.py $(ECO)/final
