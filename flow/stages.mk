# Hooks that the stock stage rules don't list as inputs

FLOW_DIR := $(patsubst %/,%,$(dir $(DESIGN_CONFIG)))

$(RESULTS_DIR)/2_1_floorplan.odb: $(FLOW_DIR)/scan_swap.tcl $(FLOW_DIR)/pins.tcl $(FLOW_DIR)/pin_order.txt
$(RESULTS_DIR)/3_3_place_gp.odb: $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/spares.tcl
$(RESULTS_DIR)/3_5_place_dp.odb: $(FLOW_DIR)/repair.tcl
$(RESULTS_DIR)/4_1_cts.odb: $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/post_cts.tcl $(FLOW_DIR)/hold_branches.tcl
$(RESULTS_DIR)/5_2_route.odb: $(POST_DETAIL_ROUTE_TCL)
$(RESULTS_DIR)/5_1_grt.odb: $(FLOW_DIR)/global_route.tcl $(FLOW_DIR)/hold_branches.tcl
