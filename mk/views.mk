# HAND-OFF VIEWS
# Every view is written from the flow's final routed database and its DEF. VIEWS_SOURCE and VIEWS_GDS may
# name another stage for a trial run, but only the final stage is handed off.
VIEWS_DIR ?= $(BUILD)/views
VIEWS_SOURCE ?= $(FLOW_DIR)/13_finish
VIEWS_GDS ?= $(FLOW_GDS)
VIEWS_CORNERS = slow fast
VIEWS_MODES = func shift
VIEWS_COMMON_SDC ?= constraints/pag_common.sdc
VIEWS_ENV = VIEWS_DIR=$(VIEWS_DIR) VIEWS_DB=$(VIEWS_SOURCE).odb VIEWS_CORNERS="$(VIEWS_CORNERS)"

VIEWS_SPEF = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/pag_$(corner).spef)
VIEWS_LIB = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/pag_$(corner).lib)
VIEWS_SDC = $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/pag_$(mode).sdc)
VIEWS = $(addprefix $(VIEWS_DIR)/,pag.odb pag.def pag.gds pag.lef pag.v) $(VIEWS_SPEF) $(VIEWS_LIB) $(VIEWS_SDC)

.PHONY: views picture
views: $(VIEWS)
	@ls -l $(VIEWS)

$(VIEWS_DIR):
	mkdir -p $@

# DATABASE, DEF AND GDS
$(VIEWS_DIR)/pag.odb: $(VIEWS_SOURCE).odb | $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/pag.def: $(VIEWS_SOURCE).odb | $(VIEWS_DIR)
	cp $(VIEWS_SOURCE).def $@

$(VIEWS_DIR)/pag.gds: $(VIEWS_GDS) | $(VIEWS_DIR)
	cp $< $@

# PARASITICS
$(VIEWS_SPEF) &: $(VIEWS_SOURCE).odb mk/extract.tcl flow/settings.tcl | $(VIEWS_DIR)
	$(VIEWS_ENV) VIEWS_DEF=$(VIEWS_SOURCE).def $(OPENROAD) -exit -no_init mk/extract.tcl > $(VIEWS_DIR)/extract.log 2>&1 \
		|| { tail -n 20 $(VIEWS_DIR)/extract.log; exit 1; }

# TIMING MODELS
# The models read the functional constraints without the inputs' driving cell, whose delay would otherwise be
# counted into every arc of the clock port.
VIEWS_MODEL_SDC = $(VIEWS_DIR)/model/pag_func.sdc

$(VIEWS_MODEL_SDC): constraints/pag_func.sdc $(VIEWS_COMMON_SDC)
	mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $(VIEWS_COMMON_SDC) > $(@D)/pag_common.sdc
	! grep -n set_driving_cell $(@D)/pag_common.sdc || { echo "$(@D)/pag_common.sdc still sets a driving cell"; exit 1; }
	cp constraints/pag_func.sdc $@

$(VIEWS_LIB): $(VIEWS_DIR)/pag_%.lib: $(VIEWS_DIR)/pag_%.spef $(VIEWS_MODEL_SDC) $(VIEWS_SOURCE).odb mk/timing_model.tcl flow/settings.tcl
	$(VIEWS_ENV) VIEWS_CORNER=$* VIEWS_SDC=$(VIEWS_MODEL_SDC) $(PNR) -exit mk/timing_model.tcl > $(VIEWS_DIR)/model_$*.log 2>&1 \
		|| { tail -n 20 $(VIEWS_DIR)/model_$*.log; exit 1; }

# ABSTRACT, NETLIST AND CONSTRAINTS
$(VIEWS_DIR)/pag.lef $(VIEWS_DIR)/pag.v $(VIEWS_SDC) &: $(VIEWS_SPEF) $(VIEWS_SOURCE).odb mk/abstract.tcl flow/settings.tcl \
		constraints/pag_common.sdc $(foreach mode,$(VIEWS_MODES),constraints/pag_$(mode).sdc)
	$(VIEWS_ENV) VIEWS_MODES="$(VIEWS_MODES)" $(PNR) -exit mk/abstract.tcl > $(VIEWS_DIR)/abstract.log 2>&1 \
		|| { tail -n 20 $(VIEWS_DIR)/abstract.log; exit 1; }

# PICTURE
# doc/layout.png is committed for the README. Only make picture draws it again, from the final DEF.
PICTURE_WIDTH = 720
PICTURE_MAX_BYTES = 300000

$(VIEWS_DIR)/layout.png: $(VIEWS_SOURCE).odb mk/picture.tcl flow/settings.tcl | $(VIEWS_DIR)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(VIEWS_SOURCE).def PICTURE_WIDTH=$(PICTURE_WIDTH) PICTURE_FILE=$@ \
		$(OPENROAD) -exit -no_init mk/picture.tcl > $(VIEWS_DIR)/picture.log 2>&1 || { tail -n 20 $(VIEWS_DIR)/picture.log; exit 1; }
	@size=$$(stat -c %s $@) && [ $$size -le $(PICTURE_MAX_BYTES) ] \
		|| { echo "$@ has $$size bytes, over $(PICTURE_MAX_BYTES): lower PICTURE_WIDTH"; rm -f $@; exit 1; }

doc/layout.png: $(VIEWS_DIR)/layout.png
	cp $< $@

picture: doc/layout.png doc/congestion.png

# CONGESTION MAP
# doc/congestion.png is the wire density estimate (RUDY) over the finished layout, as flow/images.tcl draws it.
doc/congestion.png: $(FLOW_DIR)/13_finish.odb flow/images.tcl
	$(call flow_images,13_finish)
	convert $(FLOW_DIR)/images/13_finish_congestion.png -resize $(PICTURE_WIDTH)x -colors 64 $@

# SUPPLY FEED POINTS
# The sign-off's feed points follow the M9 straps of the final layout and the bump pad model.
.PHONY: power-sources
power-sources: $(FLOW_DIR)/13_finish.def scripts/bump_sources.py
	$(PYTHON) scripts/bump_sources.py $(FLOW_DIR)/13_finish.def signoff/pag_power.toml
