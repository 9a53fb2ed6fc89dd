# ECO 2: spare cell clusters on ECO 1's routed database, placed and routed in laypnr. The RTL and the
# reference netlist stay ECO 1's.
ECO2 := $(BUILD)/eco2

.PHONY: eco2 check-eco2-route

eco2: $(ECO2)/final/final.gds

$(ECO2)/final/inputs.sha256: FORCE $(ECO)/final/final.def
	@$(STAMP) $@ $(ECO)/final/final.odb $(ECO)/final/final.spef $(BUILD)/floorplan/floorplan_data.tcl \
	  $(BUILD)/kit/kit.json $(CTS_INPUTS) flow/eco_spares.tcl flow/layout_checks.tcl \
	  --value "FLOW_THREADS=$(FLOW_THREADS)" --value "$(PNR_VERSION)"

$(ECO2)/final/final.def: $(ECO2)/final/inputs.sha256
	rm -f $(ECO2)/final/final.odb $(ECO2)/final/final.def $(ECO2)/final/final.v $(ECO2)/final/final_pg.v \
	  $(ECO2)/final/spare_map.tsv
	FLOW_OUT=$(ECO2)/final FLOW_START=$(ECO)/final FLOW_FLOORPLAN=$(BUILD)/floorplan FLOW_THREADS=$(FLOW_THREADS) \
	  $(RUN) $(PNR_TOOL) -exit flow/eco_spares.tcl > $(ECO2)/final/log.txt 2>&1 \
	  || (grep -h "^spares: STOP" $(ECO2)/final/log.txt; tail -20 $(ECO2)/final/log.txt; exit 1)
	@grep -h "^spares: [0-9]\|^spares: cluster\|^slack \|^layout check" $(ECO2)/final/log.txt | cut -c 1-240
	@$(PYTHON) flow/stage_times.py $(ECO2)/final

$(ECO2)/final/final.gds: $(ECO2)/final/final.def flow/merge_gds.py
	$(PYTHON) flow/merge_gds.py $< $@ --kit $(BUILD)/kit > $(ECO2)/final/merge_gds.log 2>&1 \
	  || (tail -20 $(ECO2)/final/merge_gds.log; exit 1)
	@grep -h "^merge_gds" $(ECO2)/final/merge_gds.log

check-eco2-route: $(ECO2)/final/final.def
	$(PYTHON) flow/check_route.py $(ECO2)/final
