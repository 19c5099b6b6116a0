# Final revision: the frozen base with eco/final.patch applied to a copy under build/final/tree

FINAL_BUILD := $(BUILD)/final
FINAL_TREE  := $(FINAL_BUILD)/tree
FINAL_STAGE := $(FINAL_BUILD)/stage
FINAL_PATCH := eco/final.patch
FINAL_COPY  := Makefile design.json rtl tb model constraints flow tools scripts signoff tests

# The copy is made in a staging folder and synced by content, so files that the patch leaves alone keep
# their dates and the layout stages are not redone for nothing. The tree's build/ points back at
# build/final, so every make target of the base runs unchanged inside it.
.PHONY: final_tree
final_tree:
	rm -rf $(FINAL_STAGE)
	mkdir -p $(FINAL_STAGE) $(FINAL_TREE)
	cp -r $(FINAL_COPY) $(FINAL_STAGE)/
	patch -d $(FINAL_STAGE) -p1 --forward --no-backup-if-mismatch < $(FINAL_PATCH)
	rsync -rc --delete --exclude /build $(FINAL_STAGE)/ $(FINAL_TREE)/
	ln -sfn .. $(FINAL_TREE)/build
	rm -rf $(FINAL_STAGE)

# Any target of the base for the final, for example make final-synth or make final-route
final-%: final_tree
	$(MAKE) --no-print-directory -C $(FINAL_TREE) $*

# Sign-off runs from the project's root with the final's own configuration.
.PHONY: final-early
final-early: final_tree
	$(MAKE) --no-print-directory -C $(FINAL_TREE) place_global
	mkdir -p $(FINAL_BUILD)/early
	signoff run signoff/$(TOP)_final.toml --early $(FINAL_BUILD)/flow/place_global/$(TOP).def \
	  > $(FINAL_BUILD)/early/early.log 2>&1; status=$$?; cat $(FINAL_BUILD)/early/early.log; exit $$status

# Layout targets of the final, with the macros held to the base's places
.PHONY: final-layout_check final-final_check
final-layout_check: final_tree
	$(MAKE) --no-print-directory -C $(FINAL_TREE) place_global
	python3 scripts/check_layout.py --def $(FINAL_BUILD)/flow/place_global/$(TOP).def \
	  --config $(FINAL_TREE)/flow/config.mk --reference $(BUILD)/flow/place_global/$(TOP).def

final-final_check: final_tree
	python3 scripts/check_layout.py --def $(FINAL_BUILD)/flow/final/$(TOP).def \
	  --config $(FINAL_TREE)/flow/config.mk --reference $(BUILD)/flow/final/$(TOP).def --utilization-target 48 --spare-reach
