# Repair revisions: the maintenance unit's held fields mended in every configuration, and the store queue's
# invalidation mark in the final's line. Each frozen configuration's tree is copied with the patches on top and laid
# out again in its own floorplan, so its RTL and scripts stay as they are.
#
#   base_eco1   the base                          build/base_eco1
#   eco2        the ECO revision of the final      build/eco2
#   ghz_eco1    the speed grade at 1.0 ns          build/ghz_eco1
#   w256_eco1   the derivative with 256-bit SRAMs  build/w256_eco1

REPAIR_FIELDS := eco/maint_fields.patch eco/maint_fields_bench.patch
REPAIR_MARK   := eco/forward_mark.patch eco/forward_mark_bench.patch

# Staged and synced by content as for the other revisions, so unchanged files keep their dates. The tree's build/
# points back at its own build folder, so every make target of the base runs unchanged inside it.
# REPAIR_NO_PARENT=1 takes the parent's tree as it stands, for builds side by side.
#   $(1) name, $(2) parent's tree target, $(3) parent's tree, $(4) patches, $(5) arguments of make in the tree
define repair_revision
.PHONY: $(1)_tree
$(1)_tree: $(if $(REPAIR_NO_PARENT),,$(2))
	rm -rf $(BUILD)/$(1)/stage
	mkdir -p $(BUILD)/$(1)/stage $(BUILD)/$(1)/tree
	cd $(3) && cp -r $$(FINAL_COPY) $(BUILD)/$(1)/stage/
	for file in $(4); do \
	  patch -d $(BUILD)/$(1)/stage -p1 --forward --no-backup-if-mismatch < $$$$file || exit 1; done
	rsync -rc --delete --exclude /build $(BUILD)/$(1)/stage/ $(BUILD)/$(1)/tree/
	ln -sfn .. $(BUILD)/$(1)/tree/build
	rm -rf $(BUILD)/$(1)/stage

$(1)-%: $(1)_tree
	$(MAKE) --no-print-directory -C $(BUILD)/$(1)/tree $(5) $$*
endef

$(eval $(call repair_revision,base_eco1,,$(ROOT),$(REPAIR_FIELDS) eco/base_eco1_flow.patch,))
$(eval $(call repair_revision,eco2,eco1_tree,$(BUILD)/eco1/tree,$(REPAIR_FIELDS) $(REPAIR_MARK),))
$(eval $(call repair_revision,ghz_eco1,ghz_tree,$(BUILD)/ghz/tree,$(REPAIR_FIELDS) $(REPAIR_MARK),FLOW_CTS_UNTIMED=1))
$(eval $(call repair_revision,w256_eco1,w256_tree,$(BUILD)/w256/tree,$(REPAIR_FIELDS) $(REPAIR_MARK) eco/w256_eco1_flow.patch,))

# Early sign-off of each repair revision's constraints and taps on its placed design
.PHONY: base_eco1-early eco2-early ghz_eco1-early w256_eco1-early
base_eco1-early eco2-early ghz_eco1-early w256_eco1-early: %-early: %-place_global
	mkdir -p $(BUILD)/$*/early
	signoff run signoff/$(TOP)_$(REPAIR_CONFIG_$*).toml --early $(BUILD)/$*/flow/place_global/$(TOP).def \
	  > $(BUILD)/$*/early/early.log 2>&1; status=$$?; cat $(BUILD)/$*/early/early.log; exit $$status

REPAIR_CONFIG_base_eco1 := eco1
REPAIR_CONFIG_eco2      := final_eco2
REPAIR_CONFIG_ghz_eco1  := final_1ghz_eco1
REPAIR_CONFIG_w256_eco1 := final_w256_eco1

# Layout checks. The base's and the final's line are held to the macro places of the base, the speed grade to the
# final's targets, and the derivative to its own.
.PHONY: base_eco1-layout_check eco2-layout_check ghz_eco1-layout_check w256_eco1-layout_check
base_eco1-layout_check eco2-layout_check ghz_eco1-layout_check: %-layout_check: %-place_global place_global
	python3 scripts/check_layout.py --def $(BUILD)/$*/flow/place_global/$(TOP).def \
	  --config $(BUILD)/$*/tree/flow/config.mk --reference $(BUILD)/flow/place_global/$(TOP).def

w256_eco1-layout_check: w256_eco1-place_global
	python3 $(BUILD)/w256_eco1/tree/scripts/check_layout.py --def $(BUILD)/w256_eco1/flow/place_global/$(TOP).def \
	  --config $(BUILD)/w256_eco1/tree/flow/config.mk

.PHONY: base_eco1-final_check eco2-final_check ghz_eco1-final_check w256_eco1-final_check
base_eco1-final_check: base_eco1_tree
	python3 scripts/check_layout.py --def $(BUILD)/base_eco1/flow/final/$(TOP).def \
	  --config $(BUILD)/base_eco1/tree/flow/config.mk --reference $(BUILD)/flow/final/$(TOP).def \
	  --utilization-target 44 --spare-reach

eco2-final_check ghz_eco1-final_check: %-final_check: %_tree
	python3 scripts/check_layout.py --def $(BUILD)/$*/flow/final/$(TOP).def \
	  --config $(BUILD)/$*/tree/flow/config.mk --reference $(BUILD)/flow/final/$(TOP).def \
	  --utilization-target 48 --spare-reach

w256_eco1-final_check: w256_eco1_tree
	python3 $(BUILD)/w256_eco1/tree/scripts/check_layout.py --def $(BUILD)/w256_eco1/flow/final/$(TOP).def \
	  --config $(BUILD)/w256_eco1/tree/flow/config.mk --utilization-target 48 --spare-reach

# Clock skew at the port registers of the speed grade within 5% of its 1.0 ns period
.PHONY: ghz_eco1-clock_report
ghz_eco1-clock_report: ghz_eco1_tree
	CLOCK_REPORT_LIMIT_PS=50 $(MAKE) --no-print-directory -C $(BUILD)/ghz_eco1/tree FLOW_CTS_UNTIMED=1 clock_report

# The testbench's runs in the four-state simulator (sign-off's bench check runs them in its own)
.PHONY: ghz_eco1-bench_sim w256_eco1-bench_sim
ghz_eco1-bench_sim w256_eco1-bench_sim: %-bench_sim: %_tree
	bash tools/bench_sim.sh --design eco/design_$*.json --out $(BUILD)/$*/bench_sim
