# Derivative with 256-bit data SRAMs: the ECO revision's tree with the derivative's own patches on top, in
# build/w256/tree. The RTL patch changes only the data ways and the array's write path, the bench patch only
# adds, and the flow patch holds the derivative's outline, floorplan, grid and checks.

W256_BUILD ?= $(BUILD)/w256
W256_TREE  := $(W256_BUILD)/tree
W256_STAGE := $(W256_BUILD)/stage
W256_PATCHES ?= $(wildcard w256/rtl.patch w256/bench.patch w256/flow.patch tools/w256.patch)

# Staged and synced by content as for the other revisions, so unchanged files keep their dates. W256_NO_BASE=1
# takes the ECO revision's tree as it stands, for builds side by side. The tree's build/
# points back at build/w256, so every make target of the base runs unchanged inside it.
.PHONY: w256_tree
w256_tree: $(if $(W256_NO_BASE),,eco1_tree)
	rm -rf $(W256_STAGE)
	mkdir -p $(W256_STAGE) $(W256_TREE)
	cd $(ECO1_TREE) && cp -r $(FINAL_COPY) $(W256_STAGE)/
	cp w256/constraints/*.sdc $(W256_STAGE)/constraints/
	for file in $(W256_PATCHES); do \
	  patch -d $(W256_STAGE) -p1 --forward --no-backup-if-mismatch < $$file || exit 1; done
	rsync -rc --delete --exclude /build $(W256_STAGE)/ $(W256_TREE)/
	ln -sfn .. $(W256_TREE)/build
	rm -rf $(W256_STAGE)

# Any target of the base for the derivative, for example make w256-synth or make w256-place_global
w256-%: w256_tree
	$(MAKE) --no-print-directory -C $(W256_TREE) $*

# Sign-off runs from the project's root with the derivative's own configuration.
.PHONY: w256-early
w256-early: w256_tree
	$(MAKE) --no-print-directory -C $(W256_TREE) place_global
	mkdir -p $(W256_BUILD)/early
	signoff run signoff/$(TOP)_final_w256.toml --early $(W256_BUILD)/flow/place_global/$(TOP).def \
	  > $(W256_BUILD)/early/early.log 2>&1; status=$$?; cat $(W256_BUILD)/early/early.log; exit $$status

# Layout check of the routed derivative against its own targets: utilization 48% within a point, and the spare
# clusters' reach
.PHONY: w256-final_check
w256-final_check: w256_tree
	python3 $(W256_TREE)/scripts/check_layout.py --def $(W256_BUILD)/flow/final/$(TOP).def \
	  --config $(W256_TREE)/flow/config.mk --utilization-target 48 --spare-reach

# The testbench's twelve runs with the derivative's bench patch in the four-state simulator (sign-off's bench
# check runs them in its own)
.PHONY: w256-bench_sim
w256-bench_sim: w256_tree
	bash tools/bench_sim.sh --design w256/design_w256.json --out $(W256_BUILD)/bench_sim

# Pictures of the placed and the routed derivative
.PHONY: w256-image w256-image_routed
w256-image:
	LAYOUT_DEF=$(W256_BUILD)/flow/place/$(TOP).def LAYOUT_IMAGE=$(ROOT)/doc/layout_w256.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init $(W256_TREE)/scripts/layout_image.tcl

w256-image_routed:
	LAYOUT_DEF=$(W256_BUILD)/flow/final/$(TOP).def LAYOUT_VIEW=routing LAYOUT_IMAGE=$(ROOT)/doc/layout_w256_routed.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init $(W256_TREE)/scripts/layout_image.tcl

# Start of the frozen check: the ports and pins of the final of release 1.2, which make eco1_start builds from its
# tag. The copy leaves out the nets and the 256x128 SRAMs, which the derivative's views don't hold.
.PHONY: w256_frozen_start
w256_frozen_start: eco1_start
	mkdir -p $(W256_BUILD)/frozen_start
	python3 scripts/frozen_start.py $(ECO1_START)/$(TOP).def $(W256_BUILD)/frozen_start/$(TOP).def fakeram_256x128
