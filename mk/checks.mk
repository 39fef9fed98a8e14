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

# INPUTS
FINAL_DEF ?= $(FLOW_DIR)/13_finish.def
GROUTE_DEF ?= $(FLOW_DIR)/10_groute.def
GROUTE_GUIDES ?= $(FLOW_DIR)/10_groute.guide
GROUTE_DB ?= $(FLOW_DIR)/10_groute.odb
STITCH_LOG ?= $(FLOW_DIR)/7_scan_stitch.log
SIGNOFF_REPORT ?= $(BUILD)/signoff/pag/report.json
SIGNOFF_SPEF ?= $(BUILD)/signoff/pag/parasitics/SS.spef
KIT_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

RC_DIR = $(CHECKS_DIR)/rc
SCAN_DIR = $(CHECKS_DIR)/scan
SCAN_TRAFFIC_DIR = $(CHECKS_DIR)/scan_traffic
SELFTEST_DIR = $(CHECKS_DIR)/selftest

.PHONY: checks check-slvt check-hold-buffers check-margins check-rc check-scan check-scan-traffic rc-extract checks-selftest

# Every check runs, and the target fails if any of them did.
checks:
	@failed=""; \
	for check in check-slvt check-hold-buffers check-margins check-rc check-scan check-scan-capture check-scan-traffic check-liberty \
	  check-liberty-selftest; do \
	  echo "== $$check"; $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; echo "checks passed"

# SLVT SHARE
check-slvt:
	$(PYTHON) scripts/check_slvt.py $(FINAL_DEF) --limit $(SLVT_LIMIT_PCT)

# HOLD BUFFERS
# Release 1.2's aim of at most 6,000 hold buffers in the routed block (plan, Clock and power), counted in the final DEF
# by the name that the flow's hold repair gives them.
HOLD_BUFFER_LIMIT ?= 6000
check-hold-buffers:
	$(PYTHON) scripts/check_hold_buffers.py $(FINAL_DEF) --limit $(HOLD_BUFFER_LIMIT) \
		--pattern "$$(tclsh flow/lib/print_setting.tcl hold_buffer_pattern | cut -f2)"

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

# The spread of the last check-rc's nets by fanout, by length and by the routed layer, with no verdict.
.PHONY: rc-spread
rc-spread:
	$(PYTHON) scripts/rc_spread.py $(RC_DIR)/nets.csv $(GROUTE_GUIDES) $(RC_ROUTE_DEF) \
		--tolerance-pct $(RC_TOLERANCE_PCT) --out $(RC_DIR)/spread.txt

# HOLD SHIFT FROM THE TREE STAGE TO GLOBAL ROUTING
# Hold slack per endpoint on the tree stage's database, on placement estimates and on global-route estimates, compared
# by path class; the tree stage's hold margin is set from it. A measurement with no verdict.
.PHONY: hold-shift
HOLD_SHIFT_DIR ?= $(CHECKS_DIR)/hold_shift
hold-shift: $(FLOW_DIR)/9_cts.odb
	mkdir -p $(HOLD_SHIFT_DIR)
	HOLD_SHIFT_OUT=$(HOLD_SHIFT_DIR)/slack $(PNR) -exit scripts/hold_shift.tcl > $(HOLD_SHIFT_DIR)/timing.log 2>&1 \
		|| { tail -n 20 $(HOLD_SHIFT_DIR)/timing.log; exit 1; }
	$(PYTHON) scripts/hold_shift.py $(HOLD_SHIFT_DIR)/slack --margin $$(tclsh flow/lib/print_setting.tcl hold_margin | cut -f2) \
		--out $(HOLD_SHIFT_DIR)/shift.txt

# SCAN SHIFT
check-scan:
	rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	CHECK_NETLIST_DEF=$(FINAL_DEF) CHECK_NETLIST_OUT=$(SCAN_DIR)/netlist.v $(OPENROAD) -exit -no_init \
		scripts/write_netlist.tcl > $(SCAN_DIR)/netlist.log 2>&1 || { tail -n 20 $(SCAN_DIR)/netlist.log; exit 1; }
	$(PYTHON) scripts/check_scan.py prepare --netlist $(SCAN_DIR)/netlist.v --chains $(STITCH_LOG) \
		--kit-models $(KIT_MODELS) --out $(SCAN_DIR)
	$(call scan_simulation,$(SCAN_DIR))
	$(PYTHON) scripts/check_scan.py judge --chains $(STITCH_LOG) --log $(SCAN_DIR)/simulation.log

# SCAN TEST, THEN TRAFFIC
# The bench's after_scan test on the routed netlist: scan patterns of random state, each captured once with random
# inputs and unloaded, then both resets, the set-up over the ring and a short workload checked against the reference
# model. One simulation gives two verdicts. check-scan-capture fails on any mismatch or unknown bit at the scan outputs,
# and check-scan-traffic on any packet or output after the resets that the reference model does not expect. The
# traffic's bad case starts without writing the peer table again.
SCAN_TRAFFIC_SEED ?= 1
SCAN_TRAFFIC_STORES ?= 1000
SCAN_TRAFFIC_PLUSARG_FILES ?=
SCAN_TRAFFIC_TIME_LIMIT ?= 900

# The watchdog is raised, because sixteen patterns shifted at 10 ns take 395 us of simulated time and the bench's
# default is 400 us.
SCAN_TRAFFIC_PLUSARGS = +stores=$(SCAN_TRAFFIC_STORES) +watchdog_us=1000

SCAN_TRAFFIC_JUDGE = $(PYTHON) scripts/check_scan.py judge-traffic --chains $(STITCH_LOG) \
	--log $(SCAN_TRAFFIC_DIR)/simulation.log --status $(SCAN_TRAFFIC_DIR)/simulation.status \
	--netlist $(SCAN_TRAFFIC_DIR)/netlist.v

.PHONY: scan-traffic-simulation check-scan-capture
scan-traffic-simulation:
	rm -rf $(SCAN_TRAFFIC_DIR) && mkdir -p $(SCAN_TRAFFIC_DIR)
	CHECK_NETLIST_DEF=$(FINAL_DEF) CHECK_NETLIST_OUT=$(SCAN_TRAFFIC_DIR)/netlist.v $(OPENROAD) -exit -no_init \
		scripts/write_netlist.tcl > $(SCAN_TRAFFIC_DIR)/netlist.log 2>&1 \
		|| { tail -n 20 $(SCAN_TRAFFIC_DIR)/netlist.log; exit 1; }
	$(PYTHON) scripts/check_scan.py prepare-traffic --netlist $(SCAN_TRAFFIC_DIR)/netlist.v --chains $(STITCH_LOG) \
		--kit-models $(KIT_MODELS) --out $(SCAN_TRAFFIC_DIR)
	$(call scan_traffic_simulation,$(SCAN_TRAFFIC_DIR),$(SCAN_TRAFFIC_SEED),$(SCAN_TRAFFIC_PLUSARGS),\
		$(SCAN_TRAFFIC_PLUSARG_FILES))

check-scan-capture: scan-traffic-simulation
	$(SCAN_TRAFFIC_JUDGE) --part unload

check-scan-traffic: scan-traffic-simulation
	$(SCAN_TRAFFIC_JUDGE) --part traffic

# The flops that load a macro's read data through logic alone capture an unknown value from any row not written
# since power-up, so a tester masks them. This lists them from the routed layout.
SCAN_CAPTURE_FLOPS ?= $(SCAN_DIR)/capture_flops.txt

.PHONY: scan-capture-flops
scan-capture-flops:
	mkdir -p $(dir $(SCAN_CAPTURE_FLOPS))
	CHECK_NETLIST_DEF=$(FINAL_DEF) CHECK_CAPTURE_OUT=$(SCAN_CAPTURE_FLOPS) $(OPENROAD) -exit -no_init \
		scripts/macro_capture_flops.tcl > $(basename $(SCAN_CAPTURE_FLOPS)).log 2>&1 \
		|| { tail -n 20 $(basename $(SCAN_CAPTURE_FLOPS)).log; exit 1; }
	cat $(SCAN_CAPTURE_FLOPS)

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
	@$(call expect_failure,hold_buffers,hold buffer count,$(SELFTEST_MAKE) check-hold-buffers \
		FINAL_DEF=tests/cases/hold_buffers_bad/layout.def HOLD_BUFFER_LIMIT=2)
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
	@$(call expect_failure,scan_traffic,traffic after the scan test,$(SELFTEST_MAKE) check-scan-traffic \
		SCAN_TRAFFIC_DIR=$(SELFTEST_DIR)/scan_traffic SCAN_TRAFFIC_PLUSARG_FILES=tests/cases/scan_traffic_bad/plusargs.f)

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

# ROUTED STAGE
# CI's bars on the last routed stage: router violations, wiring faults and negative slack must be listed in
# signoff/pending.
.PHONY: check-route
check-route: $(FLOW_DIR)/12_eco.odb
	$(PYTHON) scripts/check_route.py $(FLOW_DIR)/reports/12_eco.txt
	! $(PYTHON) scripts/check_route.py tests/cases/route_bad/report.txt --pending /dev/null && echo "check_route: bad case refused, as it must be"
