# HAND-OFF VIEWS
# Every view is written from the flow's final routed database and its DEF. Another stage may be named for a trial
# run, but only the final one is handed off.
VIEWS_DIR ?= $(BUILD)/views
VIEWS_SOURCE ?= $(FLOW_DIR)/13_finish
VIEWS_GDS ?= $(FLOW_GDS)
VIEWS_CONSTRAINTS ?= constraints
VIEWS_CORNERS = slow fast
VIEWS_MODES = func shift
VIEWS_COMMON_SDC ?= constraints/pag_common.sdc
VIEWS_ENV = VIEWS_DIR=$(VIEWS_DIR) VIEWS_DB=$(VIEWS_SOURCE).odb VIEWS_CORNERS="$(VIEWS_CORNERS)"

# Each mode's constraints and the files that they source.
VIEWS_MODE_SDC = $(sort $(VIEWS_COMMON_SDC) $(foreach mode,$(VIEWS_MODES),constraints/pag_$(mode).sdc \
	$(VIEWS_CONSTRAINTS)/pag_$(mode).sdc))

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
# counted into every arc of the clock port. The copy keeps the tree of the sources, so that their relative source
# lines find each other.
VIEWS_MODEL_DIR = $(VIEWS_DIR)/model
VIEWS_MODEL_SDC = $(VIEWS_MODEL_DIR)/$(VIEWS_CONSTRAINTS)/pag_func.sdc

$(VIEWS_MODEL_SDC): $(sort constraints/pag_func.sdc $(VIEWS_CONSTRAINTS)/pag_func.sdc $(VIEWS_COMMON_SDC))
	rm -rf $(VIEWS_MODEL_DIR) && mkdir -p $(sort $(VIEWS_MODEL_DIR)/constraints $(@D))
	sed '/^[[:space:]]*set_driving_cell/d' $(VIEWS_COMMON_SDC) > $(VIEWS_MODEL_DIR)/constraints/pag_common.sdc
	cp constraints/pag_func.sdc $(VIEWS_MODEL_DIR)/constraints/pag_func.sdc
	cp $(VIEWS_CONSTRAINTS)/pag_func.sdc $@
	! grep -rn set_driving_cell $(VIEWS_MODEL_DIR) || { echo "$(VIEWS_MODEL_DIR) still sets a driving cell"; exit 1; }

$(VIEWS_LIB): $(VIEWS_DIR)/pag_%.lib: $(VIEWS_DIR)/pag_%.spef $(VIEWS_MODEL_SDC) $(VIEWS_SOURCE).odb mk/timing_model.tcl flow/settings.tcl
	$(VIEWS_ENV) VIEWS_CORNER=$* VIEWS_SDC=$(VIEWS_MODEL_SDC) $(PNR) -exit mk/timing_model.tcl > $(VIEWS_DIR)/model_$*.log 2>&1 \
		|| { tail -n 20 $(VIEWS_DIR)/model_$*.log; exit 1; }

# ABSTRACT, NETLIST AND CONSTRAINTS
$(VIEWS_DIR)/pag.lef $(VIEWS_DIR)/pag.v $(VIEWS_SDC) &: $(VIEWS_SPEF) $(VIEWS_SOURCE).odb mk/abstract.tcl flow/settings.tcl \
		$(VIEWS_MODE_SDC)
	$(VIEWS_ENV) VIEWS_MODES="$(VIEWS_MODES)" VIEWS_CONSTRAINTS=$(VIEWS_CONSTRAINTS) $(PNR) -exit mk/abstract.tcl \
		> $(VIEWS_DIR)/abstract.log 2>&1 || { tail -n 20 $(VIEWS_DIR)/abstract.log; exit 1; }

# PICTURE
# doc/layout.png is committed for the README. Only make picture draws it again, from the final DEF.
PICTURE_WIDTH = 720
PICTURE_MAX_BYTES = 300000

# $(call draw_picture,OUT,LOG,OPTIONS)
define draw_picture
QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(VIEWS_SOURCE).def PICTURE_WIDTH=$(PICTURE_WIDTH) PICTURE_FILE=$(1) $(3) \
	$(OPENROAD) -exit -no_init mk/picture.tcl > $(2) 2>&1 || { tail -n 20 $(2); exit 1; }
@size=$$(stat -c %s $(1)) && [ $$size -le $(PICTURE_MAX_BYTES) ] \
	|| { echo "$(1) has $$size bytes, over $(PICTURE_MAX_BYTES): lower PICTURE_WIDTH"; rm -f $(1); exit 1; }
endef

$(VIEWS_DIR)/layout.png: $(VIEWS_SOURCE).odb mk/picture.tcl flow/settings.tcl | $(VIEWS_DIR)
	$(call draw_picture,$@,$(VIEWS_DIR)/picture.log)

doc/layout.png: $(VIEWS_DIR)/layout.png
	cp $< $@

picture: doc/layout.png doc/congestion.png

# CONGESTION MAP
# doc/congestion.png is the wire density estimate (RUDY) over the finished layout, as flow/images.tcl draws it.
# The map is cut from the images that the flow draws of its own final stage.
doc/congestion.png: $(FLOW_DIR)/13_finish.odb flow/images.tcl
	$(call flow_images,13_finish)
	convert $(FLOW_DIR)/images/13_finish_congestion.png -resize $(PICTURE_WIDTH)x -colors 64 $@

# SUPPLY FEED POINTS
# The sign-off's feed points follow the M9 straps of the handed-off layout and the bump pad model.
.PHONY: power-sources
power-sources: $(VIEWS_SOURCE).def scripts/bump_sources.py
	$(PYTHON) scripts/bump_sources.py $(VIEWS_SOURCE).def signoff/pag_power.toml
