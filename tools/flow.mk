# Synthesis runs in gatesyn, floorplan and placement in laypnr, pictures in openroad.
BUILD ?= build
PYTHON ?= python3
FLOW_THREADS ?= 8
SKID_LINES ?= 8

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
PICTURE_TOOL := openroad
RUN = /usr/bin/time -v -o $(@D)/time.txt
STAMP = $(PYTHON) flow/stage_hash.py

RTL_FILES := $(sort $(wildcard rtl/*.sv))
KIT_INPUTS := $(shell $(PYTHON) flow/make_kit.py --list-inputs)
SYNTH_VERSION := $(shell $(SYNTH_TOOL) --version)
PNR_VERSION := $(shell $(PNR_TOOL) --version)

.PHONY: kit synth floorplan place pin-order FORCE

kit: $(BUILD)/kit/kit.json
synth: $(BUILD)/synth/tephra_ebuf.v
floorplan: $(BUILD)/floorplan/floorplan.odb
place: $(BUILD)/place/placed.def $(BUILD)/place/placed.png

# KIT
$(BUILD)/kit.sha256: FORCE
	@$(STAMP) $@ flow/make_kit.py $(KIT_INPUTS)

$(BUILD)/kit/kit.json: $(BUILD)/kit.sha256
	$(PYTHON) flow/make_kit.py --out $(BUILD)/kit
	$(PYTHON) flow/check_no_slvt.py $(BUILD)/kit > $(BUILD)/kit.vt_mix.txt || (cat $(BUILD)/kit.vt_mix.txt; exit 1)
	@tail -1 $(BUILD)/kit.vt_mix.txt

# SYNTHESIS
$(BUILD)/synth/inputs.sha256: FORCE $(BUILD)/kit/kit.json
	@$(STAMP) $@ tools/synth.tcl constraints/func.sdc /opt/signoff/sdc.tcl $(BUILD)/kit/kit.json $(RTL_FILES) \
	  --value "SKID_LINES=$(SKID_LINES)" --value "$(SYNTH_VERSION)"

$(BUILD)/synth/tephra_ebuf.v: $(BUILD)/synth/inputs.sha256
	rm -rf $(BUILD)/synth/stages $@
	$(RUN) $(SYNTH_TOOL) tools/synth.tcl $(BUILD)/synth $(SKID_LINES) $(FLOW_THREADS) $(RTL_FILES) \
	  > $(BUILD)/synth/log.txt 2>&1 || (tail -40 $(BUILD)/synth/log.txt; exit 1)
	grep -h "FLOW-040" $(BUILD)/synth/log.txt || true
	$(PYTHON) flow/check_no_slvt.py $@ > $(BUILD)/synth/vt_mix.txt || (cat $(BUILD)/synth/vt_mix.txt; exit 1)
	@cat $(BUILD)/synth/vt_mix.txt

# FLOORPLAN, POWER GRID AND SCAN FLOPS
pin-order: floorplan/pin_order.csv
floorplan/pin_order.csv: floorplan/make_pin_order.py
	$(PYTHON) floorplan/make_pin_order.py --out $@

$(BUILD)/floorplan/inputs.sha256: FORCE $(BUILD)/synth/tephra_ebuf.v floorplan/pin_order.csv
	@$(STAMP) $@ $(BUILD)/synth/tephra_ebuf.v $(BUILD)/kit/kit.json flow/floorplan.py floorplan/pin_order.csv \
	  flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl --value "FLOW_THREADS=$(FLOW_THREADS)" --value "$(PNR_VERSION)"

$(BUILD)/floorplan/floorplan.odb: $(BUILD)/floorplan/inputs.sha256
	$(PYTHON) flow/floorplan.py --netlist $(BUILD)/synth/tephra_ebuf.v --kit $(BUILD)/kit --pins floorplan/pin_order.csv \
	  --out $(BUILD)/floorplan | tee $(BUILD)/floorplan/summary.txt
	FLOW_OUT=$(BUILD)/floorplan FLOW_THREADS=$(FLOW_THREADS) FLOW_NETLIST=$(BUILD)/synth/tephra_ebuf.v \
	  $(RUN) $(PNR_TOOL) -exit flow/floorplan.tcl > $(BUILD)/floorplan/log.txt 2>&1 \
	  || (tail -40 $(BUILD)/floorplan/log.txt; exit 1)
	@grep -h "scan_swap\|TAP-000\|ODB-0303" $(BUILD)/floorplan/log.txt

# PLACEMENT AND SCAN CHAINS
$(BUILD)/place/inputs.sha256: FORCE $(BUILD)/floorplan/floorplan.odb
	@$(STAMP) $@ $(BUILD)/floorplan/floorplan.odb $(BUILD)/floorplan/floorplan_data.tcl $(BUILD)/kit/kit.json \
	  flow/place.tcl flow/scan_stitch.tcl flow/scan_enable_tree.tcl constraints/func.sdc /opt/signoff/sdc.tcl \
	  --value "FLOW_THREADS=$(FLOW_THREADS)" --value "$(PNR_VERSION)"

$(BUILD)/place/placed.def: $(BUILD)/place/inputs.sha256
	FLOW_OUT=$(BUILD)/place FLOW_FLOORPLAN=$(BUILD)/floorplan FLOW_THREADS=$(FLOW_THREADS) \
	  $(RUN) $(PNR_TOOL) -exit flow/place.tcl > $(BUILD)/place/log.txt 2>&1 \
	  || (tail -40 $(BUILD)/place/log.txt; exit 1)
	@grep -h "scan_stitch: chain 0 \|scan_enable_tree\|^tns\|^wns\|^worst slack\|^Design area" $(BUILD)/place/log.txt
	$(PYTHON) flow/check_no_slvt.py $@ > $(BUILD)/place/vt_mix.txt || (cat $(BUILD)/place/vt_mix.txt; exit 1)

$(BUILD)/place/placed.png: $(BUILD)/place/placed.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ \
	  $(PICTURE_TOOL) -no_init -threads 1 -exit flow/picture.tcl > $(BUILD)/place/picture.log 2>&1 \
	  || (tail -20 $(BUILD)/place/picture.log; exit 1)
