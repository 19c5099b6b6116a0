# Metal-only ECO on a routed final, run by laypnr inside a revision's tree (make eco1_layout)
#
# ECO_START holds the start's 6_final.odb and 6_final.sdc with the constraint files of each mode, ECO_SCRIPT wires the change from spares and writes the
# patched DEF and the list of touched nets, and ECO_DIR holds the routing and import scripts. The touched nets are
# routed in a scratch session that holds every other wire, and the result goes through the flow's own final
# report, GDS merge and export, so that its files sit where the revision's other targets look for them.
.PHONY: eco_layout
eco_layout:
	test -n "$(ECO_START)" -a -n "$(ECO_SCRIPT)" -a -n "$(ECO_DIR)"
	mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/6_*
	cp $(ECO_START)/6_final.odb $(FLOW_RESULTS)/6_0_eco_start.odb
	cp $(ECO_START)/6_final.sdc $(FLOW_RESULTS)/6_0_eco_start.sdc
	cp $(ECO_START)/fantail_l1d*.sdc $(FLOW_RESULTS)/
	$(ORFS) run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=6_0_eco
	$(ORFS) run RUN_SCRIPT=$(ECO_DIR)/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route ECO_DIR=$(ECO_DIR)
	$(ORFS) run RUN_SCRIPT=$(ECO_DIR)/eco_import.tcl RUN_LOG_NAME_STEM=6_0_eco_import ECO_DIR=$(ECO_DIR)
	$(ORFS) do-6_report do-gds
	$(FLOW_EXPORT) RUN_LOG_NAME_STEM=6_export EXPORT_STAGE=6_final EXPORT_PARASITICS=extraction \
	  EXPORT_DIR=$(FLOW_BUILD)/final
	cp $(FLOW_RESULTS)/6_final.def $(FLOW_BUILD)/final/fantail_l1d.def
	cp $(FLOW_RESULTS)/6_final.v $(FLOW_BUILD)/final/fantail_l1d.v
	cp $(FLOW_RESULTS)/6_final.gds $(FLOW_BUILD)/final/fantail_l1d.gds
	cp $(FLOW_RESULTS)/6_0_eco_spares.txt $(FLOW_RESULTS)/6_0_eco_touched.txt $(FLOW_BUILD)/final/

# The import's rule check must stop the stage on a routed DEF with a planted short (FLW-0792). The case runs in a
# flow variant of its own from the ECO's routed files.
ECO_FAULT_RESULTS = $(FLOW_BUILD)/results/asap7/fantail_l1d/eco_fault
.PHONY: eco_import_fault
eco_import_fault:
	rm -rf $(ECO_FAULT_RESULTS)
	mkdir -p $(ECO_FAULT_RESULTS)
	cp $(FLOW_RESULTS)/6_0_eco_patched.def $(FLOW_RESULTS)/6_0_eco_touched.txt $(FLOW_RESULTS)/6_0_eco_start.sdc \
	  $(ECO_FAULT_RESULTS)/
	python3 $(ECO_FAULT_SCRIPT) $(FLOW_RESULTS)/6_0_eco_routed.def $(FLOW_RESULTS)/6_0_eco_touched.txt \
	  $(ECO_FAULT_RESULTS)/6_0_eco_routed.def
	if $(ORFS) FLOW_VARIANT=eco_fault run RUN_SCRIPT=$(ECO_DIR)/eco_import.tcl RUN_LOG_NAME_STEM=6_0_eco_import \
	  ECO_DIR=$(ECO_DIR) > $(ECO_FAULT_RESULTS)/import.log 2>&1; then \
	  echo "the ECO import passed a planted short"; exit 1; fi
	grep 'FLW-0792' $(ECO_FAULT_RESULTS)/import.log
