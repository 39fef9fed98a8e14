# PROJECT CHECKS
# These read what the flow and the last sign-off run left and build nothing, so a missing input fails the check.
include tools/checks.mk

BUILD ?= build
PYTHON ?= python3
OPENROAD ?= openroad
FLOW_DIR ?= $(BUILD)/flow
CHECKS_DIR ?= $(BUILD)/checks
CHECK_THREADS ?= 4

# LIMITS
SLVT_LIMIT_PCT = 28
STAGE_MARGIN_PS = 15
RC_TOLERANCE_PCT = 15
RC_SHARE_PCT = 90
RC_MIN_LENGTH_UM = 20
# A SPEF whose nets hold the global-routed pins for under this share is of another layout. A median on load pins' own
# nodes of half the kit's least input capacitance (0.268 fF at SS) or more means that pin capacitance is included.
RC_SAME_LAYOUT_PCT = 95
RC_PIN_NODE_FF = 0.13
IR_LIMIT_PCT = 2.5
# The specification's macro power, which the drop is judged with, and the supply of the sign-off's power corner (TT).
IR_MACRO_MW = fakeregfile_64x64=1.0 fakeram7_128x64=1.5
IR_VOLTS = 0.7

# INPUTS
FINAL_DEF ?= $(FLOW_DIR)/13_finish.def
FINAL_DB ?= $(FLOW_DIR)/13_finish.odb
GROUTE_DEF ?= $(FLOW_DIR)/10_groute.def
GROUTE_GUIDES ?= $(FLOW_DIR)/10_groute.guide
GROUTE_DB ?= $(FLOW_DIR)/10_groute.odb
STITCH_LOG ?= $(FLOW_DIR)/7_scan_stitch.log
SIGNOFF_REPORT ?= $(BUILD)/signoff/pag/report.json
SIGNOFF_SPEF ?= $(BUILD)/signoff/pag/parasitics/SS.spef
SIGNOFF_POWER ?= $(BUILD)/signoff/pag/power/instances.tsv
IR_SOURCES ?= signoff/pag_power.toml
KIT_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

RC_DIR = $(CHECKS_DIR)/rc
SCAN_DIR = $(CHECKS_DIR)/scan
SELFTEST_DIR = $(CHECKS_DIR)/selftest
IR_DIR ?= $(CHECKS_DIR)/ir

.PHONY: checks check-slvt check-margins check-rc check-scan check-ir check-ir-selftest rc-extract checks-selftest

# Every check runs, and the target fails if any of them did.
checks:
	@failed=""; \
	for check in check-slvt check-margins check-rc check-scan check-ir check-ir-selftest; do \
	  echo "== $$check"; $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; echo "checks passed"

# SLVT SHARE
check-slvt:
	$(PYTHON) scripts/check_slvt.py $(FINAL_DEF) --limit $(SLVT_LIMIT_PCT)

# STAGE MARGINS
check-margins:
	$(PYTHON) scripts/check_margins.py $(FLOW_DIR)/reports $(SIGNOFF_REPORT) --layout $(FINAL_DEF) \
		--limit-ps $(STAGE_MARGIN_PS)

# LAYER RC
# By default the flow's own tool estimates on its global-route database, as that stage did (RC_ESTIMATOR=flow).
# With RC_ESTIMATOR empty, OpenROAD estimates from the DEF and guides of global routing instead.
RC_ESTIMATOR ?= flow
ifeq ($(RC_ESTIMATOR),flow)
RC_ESTIMATE = CHECK_RC_DB=$(GROUTE_DB) CHECK_RC_SPEF=$(RC_DIR)/estimate.spef $(PNR) -exit scripts/rc_estimate.tcl
else
RC_ESTIMATE = CHECK_RC_DEF=$(GROUTE_DEF) CHECK_RC_GUIDES=$(GROUTE_GUIDES) CHECK_RC_SPEF=$(RC_DIR)/estimate.spef \
	$(OPENROAD) -exit -no_init scripts/rc_estimate.tcl
endif

# The estimate is judged against the sign-off's extractor (OpenROAD's, as scripts/rc_extract.tcl runs it) on the first
# detailed route, which has the cells, places and nets of global routing (RC_REFERENCE=route). With
# RC_REFERENCE=signoff, or a SIGNOFF_SPEF given on the command line as the bad cases do, it is judged against that SPEF
# of the final layout, whose nets the ECO stage changed.
RC_ROUTE_DEF ?= $(FLOW_DIR)/11_route.def
ifeq ($(origin SIGNOFF_SPEF),command line)
RC_REFERENCE ?= signoff
endif
RC_REFERENCE ?= route
ifeq ($(RC_REFERENCE),route)
RC_REFERENCE_SPEF = $(RC_DIR)/route.spef
else
RC_REFERENCE_SPEF = $(SIGNOFF_SPEF)
endif

# $(call RC_EXTRACT,DEF,SPEF,LOG)
RC_EXTRACT = CHECK_RC_DEF=$(1) CHECK_RC_SPEF=$(2) FLOW_THREADS=$(CHECK_THREADS) \
	$(OPENROAD) -exit -no_init scripts/rc_extract.tcl > $(3) 2>&1 || { tail -n 20 $(3); exit 1; }

check-rc: export FLOW_THREADS = $(CHECK_THREADS)
check-rc:
ifeq ($(RC_REFERENCE),route)
	@test -f $(RC_ROUTE_DEF) || { echo "FAIL no routed DEF $(RC_ROUTE_DEF)"; exit 1; }
	rm -rf $(RC_DIR) && mkdir -p $(RC_DIR)
	$(call RC_EXTRACT,$(RC_ROUTE_DEF),$(RC_REFERENCE_SPEF),$(RC_DIR)/extract.log)
else
	@test -f $(SIGNOFF_SPEF) || { echo "FAIL no extracted SPEF $(SIGNOFF_SPEF)"; exit 1; }
	rm -rf $(RC_DIR) && mkdir -p $(RC_DIR)
endif
	$(RC_ESTIMATE) > $(RC_DIR)/estimate.log 2>&1 || { tail -n 20 $(RC_DIR)/estimate.log; exit 1; }
	$(PYTHON) scripts/check_rc.py --def $(GROUTE_DEF) --guides $(GROUTE_GUIDES) --estimate $(RC_DIR)/estimate_slow.spef \
		--extracted $(RC_REFERENCE_SPEF) --min-length $(RC_MIN_LENGTH_UM) --tolerance-pct $(RC_TOLERANCE_PCT) \
		--share-pct $(RC_SHARE_PCT) --same-layout-pct $(RC_SAME_LAYOUT_PCT) --pin-node-limit $(RC_PIN_NODE_FF) \
		--nets $(RC_DIR)/nets.csv

# Ahead of a sign-off run, a routed layout can be extracted here as the sign-off extracts it.
RC_EXTRACT_DEF ?= $(FINAL_DEF)
RC_EXTRACTED ?= $(CHECKS_DIR)/extracted.spef
rc-extract:
	mkdir -p $(dir $(RC_EXTRACTED))
	$(call RC_EXTRACT,$(RC_EXTRACT_DEF),$(RC_EXTRACTED),$(basename $(RC_EXTRACTED)).log)

# STATIC IR DROP
# Stands in for the sign-off's drop check, which adds the specification's macro power to the macros' own Liberty
# power (see signoff/pending). The instances draw the sign-off workload's power, with each macro at the
# specification's figure, and each supply is fed at the points of IR_SOURCES.
check-ir: export FLOW_THREADS = $(CHECK_THREADS)
check-ir:
	rm -rf $(IR_DIR) && mkdir -p $(IR_DIR)
	@failed=""; \
	for net in VDD VSS; do \
	  $(PYTHON) scripts/ir_drop.py prepare --net $$net --volts $(IR_VOLTS) --power $(SIGNOFF_POWER) \
	    --sources $(IR_SOURCES) --layer-rc $(FLOW_TECH_DIR)/layer_rc.tcl --macro-mw $(IR_MACRO_MW) \
	    --out $(IR_DIR)/$$net.tcl || { failed="$$failed $$net"; continue; }; \
	  IR_DB=$(FINAL_DB) IR_INPUTS=$(IR_DIR)/$$net.tcl IR_VOLTAGES=$(IR_DIR)/$$net.voltage.csv \
	    $(PNR) -exit scripts/ir_drop.tcl > $(IR_DIR)/$$net.log 2>&1 || tail -n 20 $(IR_DIR)/$$net.log; \
	  $(PYTHON) scripts/ir_drop.py judge --net $$net --volts $(IR_VOLTS) --log $(IR_DIR)/$$net.log \
	    --voltages $(IR_DIR)/$$net.voltage.csv --limit-pct $(IR_LIMIT_PCT) || failed="$$failed $$net"; \
	done; \
	if [ -n "$$failed" ]; then echo "static IR drop failed on$$failed"; exit 1; fi

# SCAN SHIFT
check-scan:
	rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	CHECK_NETLIST_DEF=$(FINAL_DEF) CHECK_NETLIST_OUT=$(SCAN_DIR)/netlist.v $(OPENROAD) -exit -no_init \
		scripts/write_netlist.tcl > $(SCAN_DIR)/netlist.log 2>&1 || { tail -n 20 $(SCAN_DIR)/netlist.log; exit 1; }
	$(PYTHON) scripts/check_scan.py prepare --netlist $(SCAN_DIR)/netlist.v --chains $(STITCH_LOG) \
		--kit-models $(KIT_MODELS) --out $(SCAN_DIR)
	$(call scan_simulation,$(SCAN_DIR))
	$(PYTHON) scripts/check_scan.py judge --chains $(STITCH_LOG) --log $(SCAN_DIR)/simulation.log

# SELF-TEST
# Each check must refuse its bad case in tests/cases, by its verdict line rather than for want of an input.
# $(call expect_failure,NAME,VERDICT,COMMAND)
define expect_failure
mkdir -p $(SELFTEST_DIR); \
if $(3) > $(SELFTEST_DIR)/$(1).log 2>&1; then \
  cat $(SELFTEST_DIR)/$(1).log; echo "$(1): the bad case passed"; exit 1; \
elif ! grep -q "^$(2) failed$$" $(SELFTEST_DIR)/$(1).log; then \
  tail -n 20 $(SELFTEST_DIR)/$(1).log; echo "$(1): the bad case did not reach a verdict"; exit 1; \
else \
  grep -h "FAIL" $(SELFTEST_DIR)/$(1).log | head -n 3; echo "$(1): bad case refused"; \
fi
endef

SELFTEST_MAKE = $(MAKE) --no-print-directory

checks-selftest: xprop-selftest
	@$(call expect_failure,slvt,SLVT share,$(SELFTEST_MAKE) check-slvt FINAL_DEF=tests/cases/slvt_bad/bad.def)
	@$(call expect_failure,margins,stage margins,$(SELFTEST_MAKE) check-margins \
		FLOW_DIR=tests/cases/margins_bad SIGNOFF_REPORT=tests/cases/margins_bad/report.json \
		FINAL_DEF=tests/cases/margins_bad/layout.def)
	@$(call expect_failure,rc,layer RC correlation,$(SELFTEST_MAKE) check-rc RC_DIR=$(SELFTEST_DIR)/rc \
		GROUTE_DEF=tests/cases/rc_bad/groute.def GROUTE_GUIDES=tests/cases/rc_bad/groute.guide \
		SIGNOFF_SPEF=tests/cases/rc_bad/extracted.spef RC_ESTIMATOR=)
	@$(call expect_failure,rc_other_layout,layer RC correlation,$(SELFTEST_MAKE) check-rc \
		RC_DIR=$(SELFTEST_DIR)/rc_other_layout GROUTE_DEF=tests/cases/rc_bad/groute.def \
		GROUTE_GUIDES=tests/cases/rc_bad/groute.guide SIGNOFF_SPEF=tests/cases/rc_other_layout/extracted.spef RC_ESTIMATOR=)
	@$(call expect_failure,scan,scan shift,$(SELFTEST_MAKE) check-scan SCAN_DIR=$(SELFTEST_DIR)/scan \
		FINAL_DEF=tests/cases/scan_bad/layout.def STITCH_LOG=tests/cases/scan_bad/stitch.log)

# The four-state run's bad case: an ingress skid register loses its reset, so the port's ready keeps the unknown
# power-up value.
XPROP_BAD_DIR = $(SELFTEST_DIR)/xprop
XPROP_BAD_FILE = rtl/pag_ingress.sv
.PHONY: xprop-selftest
xprop-selftest:
	rm -rf $(XPROP_BAD_DIR) && mkdir -p $(XPROP_BAD_DIR)
	sed "s/^      skid_full <= 1'b0;/      skid_full <= skid_full;/" $(XPROP_BAD_FILE) > $(XPROP_BAD_DIR)/$(notdir $(XPROP_BAD_FILE))
	! cmp -s $(XPROP_BAD_FILE) $(XPROP_BAD_DIR)/$(notdir $(XPROP_BAD_FILE)) || { echo "xprop: the bad case changed nothing"; exit 1; }
	@if $(MAKE) --no-print-directory xprop SIM_DIR=$(XPROP_BAD_DIR) \
	    XPROP_RTL="$(filter-out $(XPROP_BAD_FILE),$(SIM_RTL)) $(XPROP_BAD_DIR)/$(notdir $(XPROP_BAD_FILE))" \
	    > $(XPROP_BAD_DIR)/make.log 2>&1; then \
	  tail -n 5 $(XPROP_BAD_DIR)/make.log; echo "xprop: the bad case passed"; exit 1; \
	elif ! grep -q "^XPROP FAIL" $(XPROP_BAD_DIR)/xprop.log; then \
	  tail -n 20 $(XPROP_BAD_DIR)/make.log; echo "xprop: the bad case did not reach a verdict"; exit 1; \
	else \
	  grep -h "^XPROP FAIL" $(XPROP_BAD_DIR)/xprop.log; echo "xprop: bad case refused"; \
	fi

# The drop check's bad case needs the final layout and the sign-off's power figures, which CI does not build, so it
# runs with the other checks of a full sign-off rather than in checks-selftest.
check-ir-selftest:
	@$(call expect_failure,ir,static IR drop,$(SELFTEST_MAKE) check-ir IR_DIR=$(SELFTEST_DIR)/ir \
		IR_SOURCES=tests/cases/ir_bad/sources.toml)

# ROUTED STAGE
# CI's bars on the last routed stage: router violations, wiring faults and negative slack must be listed in
# signoff/pending.
.PHONY: check-route
check-route: $(FLOW_DIR)/12_eco.odb
	$(PYTHON) scripts/check_route.py $(FLOW_DIR)/reports/12_eco.txt
	! $(PYTHON) scripts/check_route.py tests/cases/route_bad/report.txt --pending /dev/null && echo "check_route: bad case refused, as it must be"
