# TECHNOLOGY SET-UP
TECH_DIR = $(BUILD)/tech

TECH_FILES = $(addprefix $(TECH_DIR)/,tech.mk tech.tcl tracks.tcl layer_rc.tcl)

$(TECH_FILES) &: flow/tech/make_tech.py
	$(PYTHON) flow/tech/make_tech.py --out $(TECH_DIR)

-include $(TECH_DIR)/tech.mk

.PHONY: tech
tech: $(TECH_FILES)

# SYNTHESIS
NUM_BANKS ?= 8
SYNTH_DIR = $(BUILD)/synth
RTL_DIR ?= rtl
RTL_SOURCES = $(RTL_DIR)/pag_pkg.sv $(filter-out $(RTL_DIR)/pag_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
SDC_SOURCES = constraints/pag_common.sdc constraints/pag_func.sdc

.PHONY: synth
synth: $(SYNTH_DIR)/pag.v $(SYNTH_DIR)/pag.sdc
	@cat $(SYNTH_DIR)/counts.rpt

$(SYNTH_DIR)/pag.v: $(RTL_SOURCES) $(SDC_SOURCES) tools/synth.tcl $(TECH_FILES)
	rm -rf $(SYNTH_DIR)/pag.v $(SYNTH_DIR)/stages $(SYNTH_DIR)/*.rpt && mkdir -p $(SYNTH_DIR)
	$(call run_synthesis,$(SYNTH_DIR),$(TECH_DIR),constraints/pag_func.sdc)

# The flow's copy stands alone and leaves scan_en free, so that layout times and repairs the shift paths too.
$(SYNTH_DIR)/pag.sdc: constraints/pag_common.sdc
	mkdir -p $(SYNTH_DIR)
	{ echo "set pag_mode func"; echo "set pag_scan_en_free 1"; cat constraints/pag_common.sdc; } > $@

# EQUIVALENCE
EQUIV_NETLIST ?= $(SYNTH_DIR)/pag.v
EQUIV_DIR ?= $(BUILD)/equiv

# Functional mode holds scan_mode low in both designs.
EQUIV_TEST_INPUTS ?= scan_mode=0

.PHONY: equiv
equiv: $(EQUIV_NETLIST) $(SYNTH_DIR)/pag.v
	$(call run_equivalence,$(EQUIV_NETLIST),$(EQUIV_DIR),$(SYNTH_DIR)/stages,$(EQUIV_TEST_INPUTS))
