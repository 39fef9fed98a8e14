# SCAN-MODE ECO
# Release 1.3 adds the scan_mode port and its test points to release 1.2's routed database, before fill. The start
# database is rebuilt by the flow from the frozen sources, and the ECO's steps follow content, as the flow's stages do.
ECO_DIR ?= $(BUILD)/eco
ECO_START = $(FLOW_DIR)/12_eco.odb
ECO_DEF = $(ECO_DIR)/scan_mode.def
ECO_DB = $(ECO_DIR)/scan_mode.odb
ECO_NETLIST = $(ECO_DIR)/scan_mode.v
ECO_GDS = $(ECO_DIR)/scan_mode.gds
ECO_ENV = ECO_DIR=$(ECO_DIR)

$(ECO_DIR):
	mkdir -p $@

# TEST POINTS, PLACEMENT AND ROUTING
$(ECO_DIR)/1_scan_mode.stamp: $(ECO_START) $(FLOW_SDC) eco/scan_mode.tcl $(FLOW_COMMON) $(FLOW_TECH) | $(ECO_DIR)
	@scripts/stamp $@ $^

$(ECO_DIR)/1_scan_mode.odb: $(ECO_DIR)/1_scan_mode.stamp
	$(ECO_ENV) $(PNR) -exit eco/scan_mode.tcl > $(ECO_DIR)/1_scan_mode.log 2>&1 \
		|| { tail -n 20 $(ECO_DIR)/1_scan_mode.log; exit 1; }

# NETS THAT DIFFER FROM THE START
$(ECO_DIR)/reports/nets.txt: $(ECO_DIR)/1_scan_mode.odb scripts/eco_nets.py
	$(PYTHON) scripts/eco_nets.py $(FLOW_DIR)/12_eco.def $(ECO_DIR)/1_scan_mode.def --out $@

# FILL, VIEWS OF THE LAYOUT AND TIMING
$(ECO_DIR)/2_finish.stamp: $(ECO_DIR)/1_scan_mode.odb $(ECO_DIR)/reports/nets.txt eco/finish.tcl $(FLOW_COMMON)
	@scripts/stamp $@ $^

$(ECO_DB): $(ECO_DIR)/2_finish.stamp
	$(ECO_ENV) $(PNR) -exit eco/finish.tcl > $(ECO_DIR)/2_finish.log 2>&1 \
		|| { tail -n 20 $(ECO_DIR)/2_finish.log; exit 1; }

$(ECO_DEF) $(ECO_NETLIST): $(ECO_DB)

# GDS
$(ECO_GDS): $(ECO_DB) flow/gds.py
	$(KLAYOUT) -zz -rd def_file=$(ECO_DEF) -rd out=$@ -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd lefs="$$(tclsh flow/lib/print_setting.tcl tech_lef cell_lefs macro_lefs | cut -f2 | tr '\n' ' ')" \
		-rd gds_files="$(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_*.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_*.gds)" \
		-rd allow_empty='fake.*' -r flow/gds.py > $(ECO_DIR)/gds.log 2>&1 || { cat $(ECO_DIR)/gds.log; exit 1; }

.PHONY: scan-mode-eco
scan-mode-eco: $(ECO_GDS)
	@cat $(ECO_DIR)/reports/1_scan_mode.txt $(ECO_DIR)/reports/2_finish.txt $(ECO_DIR)/reports/2_moved_wire_hold.txt

# The layout without its stream, for CI
.PHONY: scan-mode-eco-layout
scan-mode-eco-layout: $(ECO_DB)
	@cat $(ECO_DIR)/reports/1_scan_mode.txt $(ECO_DIR)/reports/2_finish.txt $(ECO_DIR)/reports/2_moved_wire_hold.txt

# ROUTED BARS
# CI's bars of the flow's routed stage, held on the ECO's layout too: router violations, wiring faults and negative
# slack must be listed in signoff/pending.
.PHONY: check-eco-route
check-eco-route: $(ECO_DB)
	$(PYTHON) scripts/check_route.py $(ECO_DIR)/reports/2_finish.txt

# TIMING BY MODE, PATH CLASS AND MOVED CLOCK NET
# The ECO's layout in both modes with its own constraints, whose case analysis on scan_mode is checked, and release
# 1.2's final layout in func, each on the flow's extraction; eco-timing-signoff does the same on the sign-off's
# extraction of each layout, from the run folders of their configurations. Clock arrivals are listed at every sink of
# the clock nets whose wires the ECO moved.
ECO_TIMING_DIR = $(ECO_DIR)/timing
R21_SIGNOFF_RUN ?= $(BUILD)/signoff/pag
ECO_SIGNOFF_RUN ?= $(BUILD)/signoff/pag_eco

# $(call eco_timing,NAME,DATABASE,SPEF,SDC,HELD)
define eco_timing
@mkdir -p $(ECO_TIMING_DIR)
TIMING_DB=$(2) TIMING_SPEF=$(3) TIMING_SDC=$(4) TIMING_HOLD="$(5)" TIMING_NETS=$(ECO_DIR)/reports/nets.txt \
	TIMING_OUT=$(ECO_TIMING_DIR)/$(1).txt $(PNR) -exit eco/timing.tcl > $(ECO_TIMING_DIR)/$(1).log 2>&1 \
	|| { tail -n 20 $(ECO_TIMING_DIR)/$(1).log; exit 1; }
endef

ECO_TIMING_VERDICT = awk '/_wns_ps/ { print FILENAME ": " $$0; if ($$2 < 0) bad = 1 } END { exit bad }'

.PHONY: eco-timing eco-timing-r21 eco-timing-signoff
eco-timing: $(ECO_DB)
	$(call eco_timing,func,$(ECO_DB),$(ECO_DIR)/scan_mode.spef,eco/pag_func.sdc,scan_mode=0 scan_en=0)
	$(call eco_timing,shift,$(ECO_DB),$(ECO_DIR)/scan_mode.spef,eco/pag_shift.sdc,scan_mode=1 scan_en=1)
	@$(ECO_TIMING_VERDICT) $(ECO_TIMING_DIR)/func.txt $(ECO_TIMING_DIR)/shift.txt

eco-timing-r21: $(ECO_DIR)/reports/nets.txt
	$(call eco_timing,r21_func,$(FLOW_DIR)/13_finish.odb,$(FLOW_DIR)/13_finish.spef,constraints/pag_func.sdc,scan_en=0)

eco-timing-signoff: $(ECO_DIR)/reports/nets.txt
	$(call eco_timing,signoff_func,$(ECO_DB),$(ECO_SIGNOFF_RUN)/parasitics/CORNER.spef,eco/pag_func.sdc,scan_mode=0 scan_en=0)
	$(call eco_timing,r21_signoff_func,$(FLOW_DIR)/13_finish.odb,$(R21_SIGNOFF_RUN)/parasitics/CORNER.spef,constraints/pag_func.sdc,scan_en=0)
