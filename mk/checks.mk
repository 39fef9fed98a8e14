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
SIGNOFF_RUN ?= $(BUILD)/signoff/pag
SIGNOFF_REPORT ?= $(SIGNOFF_RUN)/report.json
SIGNOFF_SPEF ?= $(SIGNOFF_RUN)/parasitics/SS.spef
KIT_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

RC_DIR = $(CHECKS_DIR)/rc
SCAN_DIR = $(CHECKS_DIR)/scan
SCAN_TRAFFIC_DIR = $(CHECKS_DIR)/scan_traffic
SELFTEST_DIR = $(CHECKS_DIR)/selftest

.PHONY: checks check-slvt check-hold-buffers check-margins check-rc check-scan check-scan-traffic rc-extract checks-selftest

# Every check runs, and the target fails if any of them did.
checks:
	@failed=""; \
	for check in check-slvt check-hold-buffers check-margins check-rc check-scan check-scan-capture check-scan-traffic \
	  check-scan-traffic-late check-scan-capture-seeds scan-capture-flops check-liberty check-liberty-selftest; do \
	  echo "== $$check"; $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; echo "checks passed"

# SLVT SHARE
check-slvt:
	$(PYTHON) scripts/check_slvt.py $(FINAL_DEF) --limit $(SLVT_LIMIT_PCT)

# HOLD BUFFERS
# Release 1.2's aim of at most 6,000 hold buffers in the routed block (plan, Clock and power), counted in the final DEF
# by the name that the flow's hold repair gives them.
# A count over the limit passes while signoff/pending lists it (key hold_buffers).
HOLD_BUFFER_LIMIT ?= 6000
HOLD_BUFFER_PENDING ?= signoff/pending
check-hold-buffers:
	$(PYTHON) scripts/check_hold_buffers.py $(FINAL_DEF) --limit $(HOLD_BUFFER_LIMIT) --pending $(HOLD_BUFFER_PENDING) \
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

# SCAN LAYOUT
# The scan checks run on the final layout with scan_mode held at 1 for the whole test, as a tester holds it.
# SCAN_UNKNOWN_READS forces every macro's read outputs unknown over each capture in the after_scan test.
SCAN_DEF ?= $(FINAL_DEF)
SCAN_BENCH ?= tb/pag_tb.sv
SCAN_SHIFT_HOLD ?= scan_mode=1
SCAN_CAPTURE_HOLD ?= scan_mode=1 scan_en=0
SCAN_ORDER ?= before
SCAN_UNKNOWN_READS ?= 1

# $(call scan_netlist,WORK_DIR)
define scan_netlist
@test -f "$(SCAN_DEF)" || { echo "FAIL no layout '$(SCAN_DEF)'"; exit 1; }
CHECK_NETLIST_DEF=$(SCAN_DEF) CHECK_NETLIST_OUT=$(1)/netlist.v $(OPENROAD) -exit -no_init scripts/write_netlist.tcl \
	> $(1)/netlist.log 2>&1 || { tail -n 20 $(1)/netlist.log; exit 1; }
endef

# SCAN SHIFT
check-scan:
	rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	$(call scan_netlist,$(SCAN_DIR))
	$(PYTHON) scripts/check_scan.py prepare --netlist $(SCAN_DIR)/netlist.v --chains $(STITCH_LOG) \
		--kit-models $(KIT_MODELS) --out $(SCAN_DIR) $(addprefix --hold ,$(SCAN_SHIFT_HOLD))
	$(call scan_simulation,$(SCAN_DIR))
	$(PYTHON) scripts/check_scan.py judge --chains $(STITCH_LOG) --log $(SCAN_DIR)/simulation.log

# SCAN TEST, THEN TRAFFIC
# The bench's after_scan test on the routed netlist: scan patterns of random state, each captured once with random
# inputs and unloaded, then both resets, the set-up over the ring and a short workload checked against the reference
# model. One simulation gives two verdicts. check-scan-capture fails on any mismatch or unknown bit at the scan outputs,
# and check-scan-traffic on any packet or output after the resets that the reference model does not expect. The
# traffic's bad case starts without writing the peer table again, after 32 patterns, because the 281 table writes of
# sixteen patterns on r23's netlist (seeds 1 to 3) missed both of the traffic's peer rows. scan_mode falls while both
# resets are asserted, or with SCAN_ORDER=after once they have been released.
SCAN_TRAFFIC_SEED ?= 1
SCAN_TRAFFIC_STORES ?= 1000
SCAN_TRAFFIC_PLUSARG_FILES ?=
SCAN_TRAFFIC_TIME_LIMIT ?= 900

# The watchdog is raised, because sixteen patterns shifted at 10 ns take 395 us of simulated time and the bench's
# default is 400 us.
SCAN_TRAFFIC_PLUSARGS = +stores=$(SCAN_TRAFFIC_STORES) +watchdog_us=1000 \
	$(if $(filter after,$(SCAN_ORDER)),+scan_mode_late)

SCAN_TRAFFIC_JUDGE = $(PYTHON) scripts/check_scan.py judge-traffic --chains $(STITCH_LOG) \
	--log $(SCAN_TRAFFIC_DIR)/simulation.log --status $(SCAN_TRAFFIC_DIR)/simulation.status \
	--netlist $(SCAN_TRAFFIC_DIR)/netlist.v $(addprefix --order ,$(SCAN_ORDER)) $(if $(SCAN_UNKNOWN_READS),--unknown-reads)

.PHONY: scan-traffic-simulation check-scan-capture check-scan-capture-seeds check-scan-traffic-late
scan-traffic-simulation: $(SCAN_BENCH)
	rm -rf $(SCAN_TRAFFIC_DIR) && mkdir -p $(SCAN_TRAFFIC_DIR)
	$(call scan_netlist,$(SCAN_TRAFFIC_DIR))
	$(PYTHON) scripts/check_scan.py prepare-traffic --netlist $(SCAN_TRAFFIC_DIR)/netlist.v --chains $(STITCH_LOG) \
		--kit-models $(KIT_MODELS) --bench $(SCAN_BENCH) --out $(SCAN_TRAFFIC_DIR) $(if $(SCAN_UNKNOWN_READS),--unknown-reads)
	$(call scan_traffic_simulation,$(SCAN_TRAFFIC_DIR),$(SCAN_TRAFFIC_SEED),$(SCAN_TRAFFIC_PLUSARGS),\
		$(SCAN_TRAFFIC_PLUSARG_FILES))

check-scan-capture: scan-traffic-simulation
	$(SCAN_TRAFFIC_JUDGE) --part unload

check-scan-traffic: scan-traffic-simulation
	$(SCAN_TRAFFIC_JUDGE) --part traffic

# The traffic after a scan test whose scan_mode falls only after the resets' release.
SCAN_LATE_DIR = $(CHECKS_DIR)/scan_traffic_late
check-scan-traffic-late:
	$(MAKE) --no-print-directory check-scan-traffic SCAN_ORDER=after SCAN_TRAFFIC_DIR=$(SCAN_LATE_DIR)

# The scan unload for seed 1 and ten more seeds, one after another, each with its own folder and log. The unload's
# verdict fails on any mismatch or unknown bit, so one failing seed fails the target.
SCAN_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11
SCAN_SEEDS_DIR = $(CHECKS_DIR)/scan_seeds
check-scan-capture-seeds:
	@mkdir -p $(SCAN_SEEDS_DIR); failed=""; \
	for seed in $(SCAN_SEEDS); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory check-scan-capture SCAN_TRAFFIC_SEED=$$seed \
	    SCAN_TRAFFIC_DIR=$(SCAN_SEEDS_DIR)/seed_$$seed > $(SCAN_SEEDS_DIR)/seed_$$seed.log 2>&1 \
	    || failed="$$failed $$seed"; \
	  summary=$$(grep -h "captured bits unloaded" $(SCAN_SEEDS_DIR)/seed_$$seed.log | sed 's/.*unloaded, //'); \
	  verdict=$$(grep -h "^scan unload" $(SCAN_SEEDS_DIR)/seed_$$seed.log); \
	  printf 'seed %2d  %-28s %-20s %4d s\n' $$seed "$${summary:-no count}" "$${verdict:-no verdict}" \
	    $$(( $$(date +%s) - start )); \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL seeds$$failed"; echo "scan unload over seeds failed"; exit 1; fi; \
	echo "scan unload over seeds passed"

# The flops that load a macro's read data through logic alone capture an unknown value from any row not written
# since power-up, so a tester masks them. This lists them from the routed layout, and with them the flops below a clock
# gate whose enable sees the data, which load or keep as it says. With inputs held as in capture (SCAN_CAPTURE_HOLD),
# the logic is followed only where a change can pass the held values, and any flop or such gate left fails.
SCAN_CAPTURE_FLOPS ?= $(SCAN_DIR)/capture_flops.txt

.PHONY: scan-capture-flops
scan-capture-flops:
	@test -f "$(SCAN_DEF)" || { echo "FAIL no layout '$(SCAN_DEF)'"; exit 1; }
	rm -f $(SCAN_CAPTURE_FLOPS) && mkdir -p $(dir $(SCAN_CAPTURE_FLOPS))
	CHECK_NETLIST_DEF=$(SCAN_DEF) CHECK_CAPTURE_OUT=$(SCAN_CAPTURE_FLOPS) CHECK_CAPTURE_HOLD="$(SCAN_CAPTURE_HOLD)" \
		$(OPENROAD) -exit -no_init scripts/macro_capture_flops.tcl > $(basename $(SCAN_CAPTURE_FLOPS)).log 2>&1 \
		|| { tail -n 20 $(basename $(SCAN_CAPTURE_FLOPS)).log; exit 1; }
	cat $(SCAN_CAPTURE_FLOPS)
ifneq ($(strip $(SCAN_CAPTURE_HOLD)),)
	@if grep -q "^ *0  flops in all$$" $(SCAN_CAPTURE_FLOPS) \
	    && grep -q "^ *0  clock gates enabled by macro read data$$" $(SCAN_CAPTURE_FLOPS); then \
	  echo "no flop or clock gate sees macro read data with $(SCAN_CAPTURE_HOLD)"; echo "scan capture flops passed"; \
	else \
	  echo "FAIL flops or clock gates see macro read data with $(SCAN_CAPTURE_HOLD)"; echo "scan capture flops failed"; \
	  exit 1; \
	fi
endif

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
		FINAL_DEF=tests/cases/hold_buffers_bad/layout.def HOLD_BUFFER_LIMIT=2 HOLD_BUFFER_PENDING=/dev/null)
	@$(call expect_failure,margins,stage margins,$(SELFTEST_MAKE) check-margins \
		FLOW_DIR=tests/cases/margins_bad SIGNOFF_REPORT=tests/cases/margins_bad/report.json \
		FINAL_DEF=tests/cases/margins_bad/layout.def)
	@$(call expect_failure,rc,layer RC correlation,$(SELFTEST_MAKE) check-rc RC_DIR=$(SELFTEST_DIR)/rc \
		GROUTE_DEF=tests/cases/rc_bad/groute.def GROUTE_GUIDES=tests/cases/rc_bad/groute.guide \
		SIGNOFF_SPEF=tests/cases/rc_bad/extracted.spef RC_ESTIMATOR=)
	@$(call expect_failure,rc_other_layout,layer RC correlation,$(SELFTEST_MAKE) check-rc \
		RC_DIR=$(SELFTEST_DIR)/rc_other_layout GROUTE_DEF=tests/cases/rc_bad/groute.def \
		GROUTE_GUIDES=tests/cases/rc_bad/groute.guide SIGNOFF_SPEF=tests/cases/rc_other_layout/extracted.spef RC_ESTIMATOR=)
	@$(call expect_failure,scan,scan shift,$(SELFTEST_MAKE) check-scan SCAN_DIR=$(SELFTEST_DIR)/scan SCAN_SHIFT_HOLD= \
		SCAN_DEF=tests/cases/scan_bad/layout.def STITCH_LOG=tests/cases/scan_bad/stitch.log)
	@$(call expect_failure,scan_traffic,traffic after the scan test,$(SELFTEST_MAKE) check-scan-traffic \
		SCAN_TRAFFIC_DIR=$(SELFTEST_DIR)/scan_traffic SCAN_TRAFFIC_PLUSARG_FILES=tests/cases/scan_traffic_bad/plusargs.f)
	@$(call expect_failure,scan_capture_flops,scan capture flops,$(SELFTEST_MAKE) scan-capture-flops-bad)
	@$(call expect_failure,scan_capture,scan unload,$(SELFTEST_MAKE) scan-capture-bad)
	@$(call expect_failure,scan_capture_gate,scan capture flops,$(SELFTEST_MAKE) scan-capture-gate-bad)
	@$(call expect_failure,scan_traffic_late,traffic after the scan test,$(SELFTEST_MAKE) scan-traffic-late-bad)

# The capture checks' bad case: one bank's scan_mode test point is bypassed in a copy of the final layout, so that
# bank's read data reaches its flops again with scan_mode held. Both the capture list and the after_scan test's unload
# must refuse it.
SCAN_CAPTURE_BAD_DIR = $(SELFTEST_DIR)/scan_capture_flops
SCAN_UNLOAD_BAD_DIR = $(SELFTEST_DIR)/scan_capture
SCAN_CAPTURE_BAD_BANK ?= 0

# $(call bypass_bank_mask,WORK_DIR)
define bypass_bank_mask
rm -rf $(1) && mkdir -p $(1)
CHECK_BAD_DEF_IN=$(SCAN_DEF) CHECK_BAD_DEF_OUT=$(1)/layout.def CHECK_BAD_BANK=$(SCAN_CAPTURE_BAD_BANK) \
	$(OPENROAD) -exit -no_init tests/cases/scan_capture_flops_bad/bypass_bank_mask.tcl \
	> $(1)/recipe.log 2>&1 || { tail -n 20 $(1)/recipe.log; exit 1; }
endef

.PHONY: scan-capture-flops-bad scan-capture-bad
scan-capture-flops-bad:
	$(call bypass_bank_mask,$(SCAN_CAPTURE_BAD_DIR))
	$(MAKE) --no-print-directory scan-capture-flops SCAN_DEF=$(SCAN_CAPTURE_BAD_DIR)/layout.def \
		SCAN_CAPTURE_FLOPS=$(SCAN_CAPTURE_BAD_DIR)/capture_flops.txt

# The unload's verdict is passed on only where unknown bits of the bypassed bank's read data gave it.
SCAN_UNLOAD_BAD_REGISTERS = g_bank\[$(SCAN_CAPTURE_BAD_BANK)\]\.u_bank\.read_(data|be)
scan-capture-bad:
	$(call bypass_bank_mask,$(SCAN_UNLOAD_BAD_DIR))
	@$(MAKE) --no-print-directory check-scan-capture SCAN_DEF=$(SCAN_UNLOAD_BAD_DIR)/layout.def \
	    SCAN_TRAFFIC_DIR=$(SCAN_UNLOAD_BAD_DIR)/run > $(SCAN_UNLOAD_BAD_DIR)/check.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] || grep -qE "^FAIL unknown after capture: $(SCAN_UNLOAD_BAD_REGISTERS)," \
	    $(SCAN_UNLOAD_BAD_DIR)/check.log; then \
	  cat $(SCAN_UNLOAD_BAD_DIR)/check.log; exit $$status; \
	fi; \
	grep -v "^scan unload failed$$" $(SCAN_UNLOAD_BAD_DIR)/check.log; \
	echo "FAIL the unload failed without unknown bits in $(SCAN_UNLOAD_BAD_REGISTERS)"; exit 1

# The capture list's bad case of a clock gate: in a copy of the final layout the packet builder's gate takes its enable
# from a net of the peer table's read data, so the flops below it load or keep as that data says. The list's verdict
# is passed on only where it names flops below that gate.
SCAN_GATE_BAD_DIR = $(SELFTEST_DIR)/scan_capture_gate
SCAN_GATE_BAD_GATE ?= u_egress.u_builder.u_build_gate.u_icg
SCAN_GATE_BAD_MACRO ?= u_egress.u_peer_table.u_macro
SCAN_GATE_BAD_PIN ?= rd_out[0]

.PHONY: scan-capture-gate-bad
scan-capture-gate-bad:
	rm -rf $(SCAN_GATE_BAD_DIR) && mkdir -p $(SCAN_GATE_BAD_DIR)
	CHECK_BAD_DEF_IN=$(SCAN_DEF) CHECK_BAD_DEF_OUT=$(SCAN_GATE_BAD_DIR)/layout.def CHECK_BAD_GATE=$(SCAN_GATE_BAD_GATE) \
		CHECK_BAD_MACRO=$(SCAN_GATE_BAD_MACRO) CHECK_BAD_MACRO_PIN='$(SCAN_GATE_BAD_PIN)' \
		$(OPENROAD) -exit -no_init tests/cases/scan_capture_gate_bad/gate_enable_from_macro.tcl \
		> $(SCAN_GATE_BAD_DIR)/recipe.log 2>&1 || { tail -n 20 $(SCAN_GATE_BAD_DIR)/recipe.log; exit 1; }
	@$(MAKE) --no-print-directory scan-capture-flops SCAN_DEF=$(SCAN_GATE_BAD_DIR)/layout.def \
	    SCAN_CAPTURE_FLOPS=$(SCAN_GATE_BAD_DIR)/capture_flops.txt > $(SCAN_GATE_BAD_DIR)/check.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] || grep -qF "below clock gate $(SCAN_GATE_BAD_GATE)" $(SCAN_GATE_BAD_DIR)/check.log; then \
	  cat $(SCAN_GATE_BAD_DIR)/check.log; exit $$status; \
	fi; \
	grep -v "^scan capture flops failed$$" $(SCAN_GATE_BAD_DIR)/check.log; \
	echo "FAIL the list failed without flops below $(SCAN_GATE_BAD_GATE)"; exit 1

# The late traffic's bad case: the rejected ECO-2 design, each bank's read gate enable ANDed with the inverse of
# scan_mode after the reset OR, in a copy of the final layout. With scan_mode falling after the resets' release,
# read_data keeps shifted bits and the packets carry them, so the late traffic must fail, and on the traffic's bench
# errors.
SCAN_LATE_BAD_DIR = $(SELFTEST_DIR)/scan_traffic_late

.PHONY: scan-traffic-late-bad
scan-traffic-late-bad:
	rm -rf $(SCAN_LATE_BAD_DIR) && mkdir -p $(SCAN_LATE_BAD_DIR)
	CHECK_BAD_DEF_IN=$(SCAN_DEF) CHECK_BAD_DEF_OUT=$(SCAN_LATE_BAD_DIR)/layout.def \
		$(OPENROAD) -exit -no_init tests/cases/scan_traffic_late_bad/mask_read_gates_after_reset.tcl \
		> $(SCAN_LATE_BAD_DIR)/recipe.log 2>&1 || { tail -n 20 $(SCAN_LATE_BAD_DIR)/recipe.log; exit 1; }
	@$(MAKE) --no-print-directory check-scan-traffic-late SCAN_DEF=$(SCAN_LATE_BAD_DIR)/layout.def \
	    SCAN_LATE_DIR=$(SCAN_LATE_BAD_DIR)/run > $(SCAN_LATE_BAD_DIR)/check.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] || { grep -q "^FAIL BENCH ERROR" $(SCAN_LATE_BAD_DIR)/check.log \
	    && ! grep -q "^FAIL .*scan_mode fell" $(SCAN_LATE_BAD_DIR)/check.log; }; then \
	  cat $(SCAN_LATE_BAD_DIR)/check.log; exit $$status; \
	fi; \
	grep -v "^traffic after the scan test failed$$" $(SCAN_LATE_BAD_DIR)/check.log; \
	echo "FAIL the late traffic failed without the traffic's bench errors"; exit 1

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
