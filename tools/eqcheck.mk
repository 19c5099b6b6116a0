# Equivalence of a netlist with the RTL, by eqcheck

NETLIST ?= $(BUILD)/flow/place_global/$(TOP).v

# eqcheck refuses paths through a link and inputs in its own folder, so it runs in the real build folder
# with every input one folder below.
EQCHECK_DIR = $(realpath $(BUILD))/eqcheck

EQCHECK_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQCHECK_MACRO_LIBS := $(EQCHECK_LIB_DIR)/fakeram_256x128.lib $(EQCHECK_LIB_DIR)/fakeram7_128x64.lib
EQCHECK_LIBS := $(foreach vt,LVT SLVT RVT, \
  $(wildcard $(foreach group,INVBUF SIMPLE AO OA,$(EQCHECK_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz)) \
  $(EQCHECK_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) $(EQCHECK_MACRO_LIBS)
comma := ,
space := $(eval) $(eval)
EQCHECK_QUOTED_LIBS = $(subst $(space),$(comma)$(space),$(foreach lib,$(EQCHECK_LIBS),'$(lib)'))

# The reference and a copy of the netlist both lose the scan outputs, and scan_en is held low in the job.
.PHONY: equivalence
equivalence: $(NETLIST) $(BUILD)/synth/$(TOP).v
	test -n "$(EQCHECK_DIR)"
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	gatesyn ref --top $(TOP) $(if $(SEG_ENTRIES),-G SEG_ENTRIES=$(SEG_ENTRIES)) \
	  $(addprefix --lib ,$(EQCHECK_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(EQCHECK_MACRO_LIBS)) \
	  --remove-port scan_out --findings $(EQCHECK_DIR)/ref_findings.txt -o $(EQCHECK_DIR)/in/ref.v \
	  $(SYNTH_SOURCES) > $(EQCHECK_DIR)/ref.log 2>&1 || { tail -20 $(EQCHECK_DIR)/ref.log; exit 1; }
	python3 tools/remove_port.py $(NETLIST) scan_out $(EQCHECK_DIR)/in/net.v
	cp -r $(BUILD)/synth/stages $(EQCHECK_DIR)/in/stages
	sed -e "s|@TOP@|$(TOP)|g" -e "s|@LIBERTY@|$(EQCHECK_QUOTED_LIBS)|" tools/eqcheck.yaml.in > $(EQCHECK_DIR)/job.yaml
	cd $(EQCHECK_DIR) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  tail -4 run.log; echo "eqcheck exit $$status"; exit $$status
