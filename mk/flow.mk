# LAYOUT FLOW
# Each stage reads the database of the one before and writes its own, with a DEF and a report. A stage runs
# again only when the content of its inputs changed, because its stamp is rewritten only then.
BUILD ?= build
PYTHON ?= python3
OPENROAD ?= openroad
KLAYOUT ?= klayout
FLOW_DIR ?= $(BUILD)/flow
FLOW_THREADS ?= $(or $(THREADS),8)
PNR ?= $(error PNR is not set: the tools include names the place-and-route command)
FLOW_NETLIST ?= $(BUILD)/synth/pag.v
FLOW_SDC ?= $(BUILD)/synth/pag.sdc
FLOW_TECH_DIR ?= $(BUILD)/tech
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

export FLOW_DIR FLOW_THREADS FLOW_NETLIST FLOW_SDC FLOW_TECH_DIR

FLOW_COMMON = flow/settings.tcl flow/lib/stage.tcl flow/lib/regions.tcl flow/lib/clock.tcl flow/lib/hold.tcl
FLOW_TECH = $(FLOW_TECH_DIR)/tech.tcl $(FLOW_TECH_DIR)/tracks.tcl $(FLOW_TECH_DIR)/layer_rc.tcl

# Every stage reads the constraints (open_stage), so each depends on them: a stage that skipped a changed SDC kept an
# older placement that a clean build does not give (r16). A stage depends on the hooks that it calls, named in the
# fourth argument.
# $(call flow_stage,STAGE,SCRIPT,PREVIOUS OUTPUT OR NETLIST,HOOKS)
define flow_stage
$(FLOW_DIR)/$(1).stamp: $(3) $(FLOW_SDC) flow/$(2).tcl $(FLOW_COMMON) $(FLOW_TECH) $(wildcard $(patsubst %,tools/hooks/%.tcl,$(4))) | $(FLOW_DIR)
	@scripts/stamp $$@ $$^

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).stamp
	$(PNR) -exit flow/$(2).tcl > $(FLOW_DIR)/$(1).log 2>&1 || { tail -n 20 $(FLOW_DIR)/$(1).log; exit 1; }
endef

$(FLOW_DIR):
	mkdir -p $@

$(eval $(call flow_stage,1_floorplan,floorplan,$(FLOW_NETLIST)))
$(eval $(call flow_stage,2_macros,macros,$(FLOW_DIR)/1_floorplan.odb))
$(eval $(call flow_stage,3_pdn,pdn,$(FLOW_DIR)/2_macros.odb))
$(eval $(call flow_stage,4_pins,pins,$(FLOW_DIR)/3_pdn.odb))
$(eval $(call flow_stage,5_scan_swap,scan_swap,$(FLOW_DIR)/4_pins.odb))
$(eval $(call flow_stage,6_global_place,global_place,$(FLOW_DIR)/5_scan_swap.odb))
$(eval $(call flow_stage,7_scan_stitch,scan_stitch,$(FLOW_DIR)/6_global_place.odb))
$(eval $(call flow_stage,8_place,place,$(FLOW_DIR)/7_scan_stitch.odb))
$(eval $(call flow_stage,9_cts,cts,$(FLOW_DIR)/8_place.odb,cts_options hold_options))
$(eval $(call flow_stage,10_groute,groute,$(FLOW_DIR)/9_cts.odb,groute_estimates hold_options))
$(eval $(call flow_stage,11_route,route,$(FLOW_DIR)/10_groute.odb))
$(eval $(call flow_stage,12_eco,eco,$(FLOW_DIR)/11_route.odb,routed_repair))
$(eval $(call flow_stage,13_finish,finish,$(FLOW_DIR)/12_eco.odb))

# GDS
# The register file macros ship no layout, so their cells stay empty in the stream.
FLOW_GDS = $(FLOW_DIR)/pag.gds
$(FLOW_GDS): $(FLOW_DIR)/13_finish.odb flow/gds.py
	$(KLAYOUT) -zz -rd def_file=$(FLOW_DIR)/13_finish.def -rd out=$@ -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd lefs="$$(tclsh flow/lib/print_setting.tcl tech_lef cell_lefs macro_lefs | cut -f2 | tr '\n' ' ')" \
		-rd gds_files="$(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_*.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_*.gds)" \
		-rd allow_empty='fake.*' -r flow/gds.py > $(FLOW_DIR)/gds.log 2>&1 || { cat $(FLOW_DIR)/gds.log; exit 1; }

# PICTURES
# $(call flow_images,STAGE)
define flow_images
QT_QPA_PLATFORM=offscreen FLOW_IMAGE_STAGE=$(1) $(OPENROAD) -exit -no_init flow/images.tcl > $(FLOW_DIR)/images_$(1).log 2>&1
endef

.PHONY: floorplan place cts groute route eco finish flow flow-images check-floorplan
floorplan: $(FLOW_DIR)/5_scan_swap.odb
place: $(FLOW_DIR)/8_place.odb
cts: $(FLOW_DIR)/9_cts.odb
groute: $(FLOW_DIR)/10_groute.odb
route: $(FLOW_DIR)/11_route.odb
eco: $(FLOW_DIR)/12_eco.odb
finish: $(FLOW_GDS)
flow: finish

flow-images: $(FLOW_DIR)/8_place.odb
	$(call flow_images,5_scan_swap)
	$(call flow_images,8_place)
	$(if $(wildcard $(FLOW_DIR)/13_finish.def),$(call flow_images,13_finish))

# FLOORPLAN CHECK
check-floorplan: $(FLOW_DIR)/8_place.odb
	$(PYTHON) scripts/check_floorplan.py $(FLOW_DIR)/8_place.def
	$(PYTHON) scripts/check_floorplan.py --expect-fail tests/cases/floorplan_bad/bad.def
