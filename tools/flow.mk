# Layout stages: OpenROAD-flow-scripts driven by laypnr, from the netlist of gatesyn

export FLOW_HOME ?= /opt/orfs/flow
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
  CTS_ARGS='$(FLOW_CTS_ARGS)' POST_DETAIL_ROUTE_TCL=$(ROOT)/tools/route_repair.tcl \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

# laypnr's tree builder trades skew for setup slack unless -max_skew bounds it, and the port registers must stay
# close to the mean clock arrival at sign-off. CTS_ARGS replaces the stock options, so they are repeated here. The
# cells come from flow/cts.tcl.
FLOW_CTS_ARGS ?= -sink_clustering_enable -repair_clock_nets -max_skew 30$(if $(filter 1,$(FLOW_CTS_UNTIMED)), -no_timing)

# FLOW_CTS_UNTIMED=1 builds the tree without looking at the data paths. At 1.0 ns the timed tree split the leaves
# of the speed grade's first layout into 1,556 buffers (1,156 in the final at 800 MHz, 31 um2 less); the untimed one
# took 1,208, and setup repair behind it ended 17 ps better.

# After detailed routing, route_repair.tcl repairs timing on extracted parasitics with laypnr's own command.

.PHONY: floorplan place_global place image image_routed layout_check cts global_route route final
.PHONY: final_check clock_report scan_en_tree scan_shift handoff path_classes

# A copy only when the content differs keeps the layout stages when synthesis only rewrote the same netlist.
$(FLOW_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST)
	mkdir -p $(FLOW_RESULTS)
	cmp -s $< $@ || cp $< $@

# The SDC may source its neighbours from its own folder, so they come along.
$(FLOW_RESULTS)/1_2_yosys.sdc: $(SYNTH_SDC)
	mkdir -p $(FLOW_RESULTS)
	for file in $(dir $<)*.sdc; do cmp -s $$file $(FLOW_RESULTS)/$$(basename $$file) || cp $$file $(FLOW_RESULTS)/; done
	cmp -s $< $@ || cp $< $@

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

image_routed:
	LAYOUT_DEF=$(FLOW_BUILD)/final/fantail_l1d.def LAYOUT_VIEW=routing LAYOUT_IMAGE=$(ROOT)/doc/layout_routed.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init $(ROOT)/scripts/layout_image.tcl

# Stages after placement. Each saves its database in the flow's results and its DEF, netlist and timing in
# build/flow/STAGE/. The stock rules rebuild a stage only when an earlier one or its hooks changed.
FLOW_EXPORT = $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/export_stage.tcl

cts: $(FLOW_RESULTS)/1_synth.odb
	$(ORFS) $(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_cts.sdc
	$(FLOW_EXPORT) RUN_LOG_NAME_STEM=4_export EXPORT_STAGE=4_cts EXPORT_PARASITICS=placement \
	  EXPORT_DIR=$(FLOW_BUILD)/cts

global_route: $(FLOW_RESULTS)/1_synth.odb
	$(ORFS) $(FLOW_RESULTS)/5_1_grt.odb
	$(FLOW_EXPORT) RUN_LOG_NAME_STEM=5_1_export EXPORT_STAGE=5_1_grt EXPORT_PARASITICS=global_routing \
	  EXPORT_DIR=$(FLOW_BUILD)/global_route

route: $(FLOW_RESULTS)/1_synth.odb
	$(ORFS) $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc
	$(FLOW_EXPORT) RUN_LOG_NAME_STEM=5_export EXPORT_STAGE=5_route EXPORT_PARASITICS=extraction \
	  EXPORT_DIR=$(FLOW_BUILD)/route

# Filler cells, the final database, DEF and netlist, and the GDS merged by KLayout. The files that sign-off reads
# are the flow's own, copied after the timing export so that they are not overwritten.
final: $(FLOW_RESULTS)/1_synth.odb
	$(ORFS) finish
	$(FLOW_EXPORT) RUN_LOG_NAME_STEM=6_export EXPORT_STAGE=6_final EXPORT_PARASITICS=extraction \
	  EXPORT_DIR=$(FLOW_BUILD)/final
	cp $(FLOW_RESULTS)/6_final.def $(FLOW_BUILD)/final/fantail_l1d.def
	cp $(FLOW_RESULTS)/6_final.v $(FLOW_BUILD)/final/fantail_l1d.v
	cp $(FLOW_RESULTS)/6_final.gds $(FLOW_BUILD)/final/fantail_l1d.gds

# Own checks of the routed design: floorplan and scan targets, clock skew at both corners, scan shift in the
# simulator
final_check:
	python3 $(ROOT)/scripts/check_layout.py --def $(FLOW_BUILD)/final/fantail_l1d.def --utilization-target 44 --spare-reach

clock_report:
	CLOCK_REPORT_DEF=$(FLOW_BUILD)/final/fantail_l1d.def \
	  openroad -exit -no_splash -no_init -threads 4 $(ROOT)/scripts/clock_report.tcl \
	  > $(FLOW_BUILD)/final/clock_report.log 2>&1 || { tail -3 $(FLOW_BUILD)/final/clock_report.log; exit 1; }
	sed -n '/^corner /,$$p' $(FLOW_BUILD)/final/clock_report.log

# How the buffer tree of scan_en shares its nets between clock gates and other loads (the integration notes,
# section Hand-off views)
scan_en_tree:
	SCAN_EN_TREE_DEF=$(FLOW_BUILD)/final/fantail_l1d.def \
	  openroad -exit -no_splash -no_init $(ROOT)/scripts/scan_en_tree.tcl \
	  > $(FLOW_BUILD)/final/scan_en_tree.log 2>&1 || { tail -3 $(FLOW_BUILD)/final/scan_en_tree.log; exit 1; }
	grep '^scan_en tree:' $(FLOW_BUILD)/final/scan_en_tree.log

# Worst setup slack of each path class on a stage's database, for example
# make path_classes PATH_CLASSES_STAGE=5_1_grt PATH_CLASSES_PARASITICS=global_routing
PATH_CLASSES_STAGE ?= 3_place
PATH_CLASSES_PARASITICS ?= placement

path_classes:
	$(ORFS) run RUN_SCRIPT=$(ROOT)/scripts/path_classes.tcl RUN_LOG_NAME_STEM=path_classes_$(PATH_CLASSES_STAGE) \
	  PATH_CLASSES_STAGE=$(PATH_CLASSES_STAGE) PATH_CLASSES_PARASITICS=$(PATH_CLASSES_PARASITICS) > /dev/null \
	  || { tail -5 $(FLOW_LOGS)/path_classes_$(PATH_CLASSES_STAGE).log; exit 1; }
	sed -n '/^path classes:/,$$p' $(FLOW_LOGS)/path_classes_$(PATH_CLASSES_STAGE).log

scan_shift:
	bash $(ROOT)/tools/scan_shift.sh --netlist $(FLOW_BUILD)/final/fantail_l1d.v --out $(BUILD)/scan_shift

# Hand-off views from the final layout: abstract LEF, a timing model for each corner, netlist, SPEF, SDC and GDS.
# Each corner's model is written in a session of its own, since with both corners loaded the fast model took
# the slow corner's delays.
HANDOFF_DIR ?= $(BUILD)/handoff

# The views are written without the SDC's driving cells, which would count the port's driver into every arc
# of the model, and which name the slow corner's library. The SDC of each mode is written by laypnr from the
# routed layout with both corners and the extracted wires loaded, so that its reference pins are chosen as in the
# flow, but on the routed clock tree.
handoff:
	mkdir -p $(HANDOFF_DIR)
	rm -f $(HANDOFF_DIR)/*.sdc
	sed '/^set_driving_cell /d' $(FLOW_RESULTS)/6_final.sdc > $(FLOW_RESULTS)/7_handoff.sdc
	for corner in slow typ fast; do \
	  $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/handoff.tcl RUN_LOG_NAME_STEM=7_handoff_$$corner CORNERS=$$corner \
	    TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	    HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SPEF=$(FLOW_BUILD)/final/fantail_l1d.spef || exit 1; \
	done
	for mode in func shift; do \
	  $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/handoff_sdc.tcl RUN_LOG_NAME_STEM=7_handoff_sdc_$$mode \
	    HANDOFF_MODE=$$mode HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SPEF=$(FLOW_BUILD)/final/fantail_l1d.spef || exit 1; \
	done
	cp $(FLOW_BUILD)/final/fantail_l1d.gds $(FLOW_BUILD)/final/fantail_l1d.spef $(ROOT)/flow/pin_order.txt $(HANDOFF_DIR)/
	ls -l $(HANDOFF_DIR)
