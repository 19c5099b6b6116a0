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
