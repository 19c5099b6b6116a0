# Layout stages: OpenROAD-flow-scripts driven by laypnr, from the netlist of gatesyn

FLOW_HOME      ?= /opt/orfs/flow
FLOW_BUILD     ?= $(BUILD)/flow
FLOW_THREADS   ?= 8
SYNTH_NETLIST  ?= $(BUILD)/synth/fantail_l1d.v
SYNTH_SDC      ?= $(BUILD)/synth/fantail_l1d.sdc
FLOW_RESULTS   := $(FLOW_BUILD)/results/asap7/fantail_l1d/base
FLOW_LOGS      := $(FLOW_BUILD)/logs/asap7/fantail_l1d/base

# laypnr runs the stock stages and every hook in flow/. The netlist and SDC are copied in by the rules below,
# and -o keeps the stock make from rebuilding them with its own synthesis.
ORFS = $(MAKE) --no-print-directory -C $(FLOW_BUILD) -f $(FLOW_HOME)/Makefile -f $(ROOT)/flow/stages.mk \
  DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(FLOW_BUILD) \
  OPENROAD_EXE=/usr/local/bin/laypnr NUM_CORES=$(FLOW_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) SDC_FILE=$(abspath $(SYNTH_SDC)) \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: floorplan place_global place image layout_check

$(FLOW_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST)
	mkdir -p $(FLOW_RESULTS)
	cp $< $@

# The SDC may source its neighbours from its own folder, so they come along.
$(FLOW_RESULTS)/1_2_yosys.sdc: $(SYNTH_SDC)
	mkdir -p $(FLOW_RESULTS)
	cp $(dir $<)*.sdc $(FLOW_RESULTS)/
	cp $< $@

# A constraint that matches nothing is only a warning of the timer's (STA-0363 and kin, "not found" or "does
# nothing"); here it stops the flow, since a silent exception would leave a path untimed or over-timed.
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc $(ROOT)/flow/config.mk
	$(ORFS) do-1_synth
	@if grep -E '\[WARNING STA-[0-9]+\].*(not found|does nothing|matches nothing)' $(FLOW_LOGS)/1_synth.log; then \
	  rm -f $@; echo "constraints name objects that the netlist lacks"; exit 1; fi

# Each stage's DEF, netlist, slow-corner timing and checks go to build/flow/STAGE/. The export runs on every
# call, so that a failed check is never hidden behind an up-to-date file.
floorplan: $(FLOW_RESULTS)/1_synth.odb
	$(ORFS) $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.sdc
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/export.tcl RUN_LOG_NAME_STEM=2_export \
	  EXPORT_STAGE=2_floorplan EXPORT_DIR=$(FLOW_BUILD)/floorplan

place_global: $(FLOW_RESULTS)/1_synth.odb
	$(ORFS) $(FLOW_RESULTS)/3_3_place_gp.odb
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/export.tcl RUN_LOG_NAME_STEM=3_3_export \
	  EXPORT_STAGE=3_3_place_gp EXPORT_DIR=$(FLOW_BUILD)/place_global

place: $(FLOW_RESULTS)/1_synth.odb
	$(ORFS) $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/export.tcl RUN_LOG_NAME_STEM=3_5_export \
	  EXPORT_STAGE=3_place EXPORT_DIR=$(FLOW_BUILD)/place

layout_check:
	python3 $(ROOT)/scripts/check_layout.py --def $(FLOW_BUILD)/place_global/fantail_l1d.def

image:
	LAYOUT_DEF=$(FLOW_BUILD)/place/fantail_l1d.def QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -no_init $(ROOT)/scripts/layout_image.tcl
