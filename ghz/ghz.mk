# Speed grade of 1 GHz: the ECO revision's RTL laid out again for a 1.0 ns core clock, from a copy of the ECO
# revision's tree with the speed grade's constraints (and settings, where they differ) in place of the 800 MHz ones.

GHZ_BUILD ?= $(BUILD)/ghz
GHZ_TREE  := $(GHZ_BUILD)/tree
GHZ_STAGE := $(GHZ_BUILD)/stage
GHZ_PATCHES ?= $(sort $(wildcard ghz/*.patch))

# Every make call in the tree builds the clock tree without timing (tools/flow.mk says why).
GHZ_MAKE = $(MAKE) --no-print-directory -C $(GHZ_TREE) FLOW_CTS_UNTIMED=1

# Staged and synced by content as for the other revisions, so unchanged files keep their dates. The tree's build/
# points back at build/ghz, so every make target of the base runs unchanged inside it.
.PHONY: ghz_tree
ghz_tree: eco1_tree
	rm -rf $(GHZ_STAGE)
	mkdir -p $(GHZ_STAGE) $(GHZ_TREE)
	cd $(ECO1_TREE) && cp -r $(FINAL_COPY) $(GHZ_STAGE)/
	cp ghz/constraints/*.sdc $(GHZ_STAGE)/constraints/
	for file in $(GHZ_PATCHES); do \
	  patch -d $(GHZ_STAGE) -p1 --forward --no-backup-if-mismatch < $$file || exit 1; done
	rsync -rc --delete --exclude /build $(GHZ_STAGE)/ $(GHZ_TREE)/
	ln -sfn .. $(GHZ_TREE)/build
	rm -rf $(GHZ_STAGE)

# Any target of the base for the speed grade, for example make ghz-synth or make ghz-route
ghz-%: ghz_tree
	$(GHZ_MAKE) $*

# Sign-off runs from the project's root with the speed grade's own configuration.
.PHONY: ghz-early
ghz-early: ghz_tree
	$(GHZ_MAKE) place_global
	mkdir -p $(GHZ_BUILD)/early
	signoff run signoff/$(TOP)_final_1ghz.toml --early $(GHZ_BUILD)/flow/place_global/$(TOP).def \
	  > $(GHZ_BUILD)/early/early.log 2>&1; status=$$?; cat $(GHZ_BUILD)/early/early.log; exit $$status

# Layout checks against the final's targets, with the macros held to the base's places
.PHONY: ghz-layout_check ghz-final_check
ghz-layout_check: ghz_tree
	$(GHZ_MAKE) place_global
	python3 scripts/check_layout.py --def $(GHZ_BUILD)/flow/place_global/$(TOP).def \
	  --config $(GHZ_TREE)/flow/config.mk --reference $(BUILD)/flow/place_global/$(TOP).def

ghz-final_check: ghz_tree
	python3 scripts/check_layout.py --def $(GHZ_BUILD)/flow/final/$(TOP).def \
	  --config $(GHZ_TREE)/flow/config.mk --reference $(BUILD)/flow/final/$(TOP).def --utilization-target 48 \
	  --spare-reach

# Clock skew at the port registers within 5% of the 1.0 ns period
.PHONY: ghz-clock_report
ghz-clock_report: ghz_tree
	CLOCK_REPORT_LIMIT_PS=50 $(GHZ_MAKE) clock_report

# The testbench's twelve runs at the speed grade's 1.0 ns in the four-state simulator (sign-off's bench check runs
# them in its own)
.PHONY: ghz-bench_sim
ghz-bench_sim: ghz_tree
	bash tools/bench_sim.sh --design ghz/design_1ghz.json --out $(GHZ_BUILD)/bench_sim

# Times of the six reads of LOADS that the testbench's test=maint makes under its stream of hits, at 1.0 and 1.25 ns,
# from a copy of the testbench with a line printed after each read: the stream must outlast the six reads
.PHONY: ghz-maint_read_times
ghz-maint_read_times: ghz_tree
	bash tools/maint_read_times.sh

# The released layouts, which the speed grade's files must leave alone: the base's and the final's routed DEF byte
# for byte those of release 1.2, built from its commit in the tree of make eco1_start (the final is built there
# already, the base beside it).
.PHONY: released_layouts
released_layouts: eco1_start
	$(MAKE) --no-print-directory -C $(ECO1_RELEASE)/tree final FLOW_THREADS=$(ECO1_START_THREADS)
	cmp $(BUILD)/flow/final/$(TOP).def $(ECO1_RELEASE)/build/flow/final/$(TOP).def
	cmp $(BUILD)/final/flow/final/$(TOP).def $(ECO1_RELEASE)/build/final/flow/final/$(TOP).def
	@echo "RELEASED LAYOUTS PASS: base and final as in release 1.2"

# Picture of the routed speed grade
.PHONY: ghz-image_routed
ghz-image_routed:
	LAYOUT_DEF=$(GHZ_BUILD)/flow/final/$(TOP).def LAYOUT_VIEW=routing LAYOUT_IMAGE=$(ROOT)/doc/layout_1ghz_routed.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init $(ROOT)/scripts/layout_image.tcl
