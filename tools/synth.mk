# Synthesis with gatesyn

SYNTH_DIR := $(BUILD)/synth
SYNTH_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_CONSTRAINTS := $(wildcard constraints/*.sdc)

# SEG_ENTRIES overrides the default of the RTL, for example make -B synth SEG_ENTRIES=24
SEG_ENTRIES ?=

.PHONY: synth
synth: $(SYNTH_DIR)/$(TOP).v

# The stamp changes only when the inputs' content does, so a fresh checkout with new file dates reuses a netlist
# that a later session finds in build/.
SYNTH_INPUTS := tools/synth.tcl design.json $(SYNTH_SOURCES) $(SYNTH_CONSTRAINTS)

$(SYNTH_DIR)/inputs.sha256: FORCE
	mkdir -p $(@D)
	{ sha256sum $(SYNTH_INPUTS); echo "SEG_ENTRIES=$(SEG_ENTRIES)"; } > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/inputs.sha256
	mkdir -p $(SYNTH_DIR)
	gatesyn tools/synth.tcl $(SYNTH_DIR) "$(SEG_ENTRIES)" $(SYNTH_SOURCES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	cp $(SYNTH_CONSTRAINTS) $(SYNTH_DIR)/
	cp constraints/$(TOP)_func.sdc $(SYNTH_DIR)/$(TOP).sdc
	python3 tools/cell_counts.py $(SYNTH_DIR)/cells.txt | tee $(SYNTH_DIR)/counts.txt
