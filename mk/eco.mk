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
