# ECO revision of the final: eco/eco1.patch and its bench patch applied on top of the final's tree, into
# build/eco1/tree

ECO1_BUILD := $(BUILD)/eco1
ECO1_TREE  := $(ECO1_BUILD)/tree
ECO1_STAGE := $(ECO1_BUILD)/stage
ECO1_PATCH := eco/eco1.patch
ECO1_BENCH_PATCH := eco/eco1_bench.patch

# Staged and synced by content as for the final, so unchanged files keep their dates. The tree's build/
# points back at build/eco1, so every make target of the base runs unchanged inside it.
.PHONY: eco1_tree
eco1_tree: final_tree
	rm -rf $(ECO1_STAGE)
	mkdir -p $(ECO1_STAGE) $(ECO1_TREE)
	cd $(FINAL_TREE) && cp -r $(FINAL_COPY) $(ECO1_STAGE)/
	patch -d $(ECO1_STAGE) -p1 --forward --no-backup-if-mismatch < $(ECO1_PATCH)
	patch -d $(ECO1_STAGE) -p1 --forward --no-backup-if-mismatch < $(ECO1_BENCH_PATCH)
	rsync -rc --delete --exclude /build $(ECO1_STAGE)/ $(ECO1_TREE)/
	ln -sfn .. $(ECO1_TREE)/build
	rm -rf $(ECO1_STAGE)

# Any target of the base for the ECO revision, for example make eco1-synth
eco1-%: eco1_tree
	$(MAKE) --no-print-directory -C $(ECO1_TREE) $*

# Start of the ECO: the routed final of release 1.2, built from its commit in a tree of its own, so that no later
# change of the sources can move the database whose base layers are taken as cut. A clone without tags still has
# the commit, and where the tag is present it must name the same one. The release's layouts were
# built with 8 threads, and the layout repeats exactly only at the same count.
ECO1_START_TAG     := v1.2
ECO1_START_COMMIT  := bf84c88
ECO1_START_THREADS := 8
ECO1_RELEASE       := $(ECO1_BUILD)/release_1_2
ECO1_START         := $(ECO1_BUILD)/start
ECO1_START_RESULTS := $(ECO1_RELEASE)/build/final/flow/results/asap7/$(TOP)/base

.PHONY: eco1_start
eco1_start:
	rm -rf $(ECO1_RELEASE)/stage
	mkdir -p $(ECO1_RELEASE)/stage $(ECO1_RELEASE)/tree $(ECO1_RELEASE)/build $(ECO1_START)
	if tagged=$$(git -C $(ROOT) rev-parse -q --verify $(ECO1_START_TAG)^{commit}); then \
	  test "$$tagged" = "$$(git -C $(ROOT) rev-parse $(ECO1_START_COMMIT)^{commit})" || \
	  { echo "$(ECO1_START_TAG) is not commit $(ECO1_START_COMMIT)"; exit 1; }; fi
	git -C $(ROOT) archive $(ECO1_START_COMMIT) | tar -x -C $(ECO1_RELEASE)/stage
	rsync -rc --delete --exclude /build $(ECO1_RELEASE)/stage/ $(ECO1_RELEASE)/tree/
	ln -sfn ../build $(ECO1_RELEASE)/tree/build
	rm -rf $(ECO1_RELEASE)/stage
	$(MAKE) --no-print-directory -C $(ECO1_RELEASE)/tree final-final FLOW_THREADS=$(ECO1_START_THREADS)
	cp $(ECO1_START_RESULTS)/6_final.odb $(ECO1_START_RESULTS)/6_final.sdc $(ECO1_START_RESULTS)/$(TOP)*.sdc \
	  $(ECO1_START)/
	cp $(ECO1_RELEASE)/build/final/flow/final/$(TOP).def $(ECO1_START)/$(TOP).def

# The ECO stage on that database, in the ECO revision's tree, into build/eco1/flow/final/
.PHONY: eco1_layout
eco1_layout: eco1_start eco1_tree
	$(MAKE) --no-print-directory -C $(ECO1_TREE) eco_layout ECO_START=$(ECO1_START) \
	  ECO_SCRIPT=$(ROOT)/eco/eco1_layout.tcl ECO_DIR=$(ROOT)/eco

# Layout check of the ECO revision: the final's targets, with the spares that the fix wires named
.PHONY: eco1-final_check
eco1-final_check: eco1_tree
	python3 scripts/check_layout.py --def $(ECO1_BUILD)/flow/final/$(TOP).def \
	  --config $(ECO1_TREE)/flow/config.mk --reference $(BUILD)/flow/final/$(TOP).def --utilization-target 48 \
	  --spare-reach --spares-used $(ECO1_BUILD)/flow/final/6_0_eco_spares.txt

# The ECO import's rule check seen to fail on a planted short
.PHONY: eco1_import_fault
eco1_import_fault: eco1_tree
	$(MAKE) --no-print-directory -C $(ECO1_TREE) eco_import_fault ECO_DIR=$(ROOT)/eco \
	  ECO_FAULT_SCRIPT=$(ROOT)/tests/cases/eco_route_fault.py
