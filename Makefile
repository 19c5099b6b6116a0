# Fantail-L1D build: RTL checks, synthesis, layout and sign-off
SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD := $(ROOT)/build
TOP := fantail_l1d

.PHONY: all
all: place

HANDOFF_DIR ?= $(BUILD)/handoff

include $(wildcard tools/*.mk murphi/*.mk eco/*.mk ghz/*.mk w256/*.mk)

# The checks of every landing (.ci/run calls this)
.PHONY: ci
ci:
	bash scripts/ci.sh

# Every level from the sources to GDS, the whole sign-off run and the own checks of the routed design.
# SIGNOFF_RECORD=1 writes the run's figures to runs/signoff.csv.
.PHONY: signoff
signoff:
	bash scripts/signoff.sh

# Each hand-off SDC read back on the hand-off netlist and SPEF at SS and FF, after make handoff, and the three
# timing views held to their own corners. HANDOFF_CHECK_EXTRA names SDC files to read after each mode's own.
.PHONY: handoff_check
handoff_check:
	status=0; \
	bash scripts/handoff_check.sh $(HANDOFF_DIR) $(HANDOFF_CHECK_EXTRA) || status=1; \
	python3 scripts/handoff_views.py $(HANDOFF_DIR) || status=1; \
	exit $$status

# Picture of the spare clusters in the routed final (needs a Python with the klayout module)
PYTHON_EXE ?= python3
.PHONY: image_spares
image_spares:
	$(PYTHON_EXE) scripts/spare_image.py $(BUILD)/final/flow/final/$(TOP).def doc/spares.png
