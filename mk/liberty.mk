# LIBERTY VIEW AGAINST THE SIGN-OFF
# The views' timing model of each corner sits in a one-cell wrapper and is timed with the constraints that it was
# written with. The sign-off's netlist and extraction of the same layout are timed with them too, and the worst port
# slack of each group in the view may be at most the tolerance better than in the layout; a view that is worse is
# noted. Like the other checks it builds nothing outside its own folder, so a missing input fails it. No view, netlist or extraction is a make prerequisite here, because each has a rule of
# its own that would rebuild it from the current flow.
STA ?= sta
OPENROAD ?= openroad
LIBCMP_DIR ?= $(BUILD)/libcmp
LIBCMP_VIEWS ?= $(VIEWS_DIR)
LIBCMP_SIGNOFF ?= $(BUILD)/signoff/pag
LIBCMP_CONSTRAINTS ?= $(VIEWS_CONSTRAINTS)
LIBCMP_NETLIST ?= $(LIBCMP_SIGNOFF)/layout/final.v
LIBCMP_THREADS ?= 1
LIBCMP_CORNERS ?= slow fast
LIBCMP_SPEF_slow ?= $(LIBCMP_SIGNOFF)/parasitics/SS.spef
LIBCMP_SPEF_fast ?= $(LIBCMP_SIGNOFF)/parasitics/FF.spef

# With the views' own extraction in the layout session, the view agreed with the layout within 1.2 ps on every group
# of r19, so the wrapper and the budgets' move cost next to nothing. The tolerance is half the setup uncertainty: a
# view that is further off takes more than that out of the margin that the chip keeps for its own clocks.
LIBCMP_TOLERANCE_PS ?= 10

LIBCMP_LAYOUTS = $(addprefix liberty-layout-,$(LIBCMP_CORNERS))
.PHONY: check-liberty check-liberty-selftest liberty-constraints $(LIBCMP_LAYOUTS)

# CONSTRAINTS
# The copy that the views' models read, made again here in the same tree and held to theirs.
LIBCMP_SDC_DIR = $(LIBCMP_DIR)/sdc
LIBCMP_SDC = $(LIBCMP_SDC_DIR)/$(LIBCMP_CONSTRAINTS)/pag_func.sdc
LIBCMP_SDC_FILES = $(sort constraints/pag_common.sdc constraints/pag_func.sdc $(LIBCMP_CONSTRAINTS)/pag_func.sdc)

$(LIBCMP_SDC): $(LIBCMP_SDC_FILES)
	rm -rf $(LIBCMP_SDC_DIR) && mkdir -p $(sort $(LIBCMP_SDC_DIR)/constraints $(@D))
	sed '/^[[:space:]]*set_driving_cell/d' constraints/pag_common.sdc > $(LIBCMP_SDC_DIR)/constraints/pag_common.sdc
	cp constraints/pag_func.sdc $(LIBCMP_SDC_DIR)/constraints/pag_func.sdc
	cp $(LIBCMP_CONSTRAINTS)/pag_func.sdc $@

liberty-constraints: $(LIBCMP_SDC)
	@for file in $(LIBCMP_SDC_FILES); do \
	  cmp -s $(LIBCMP_SDC_DIR)/$$file $(LIBCMP_VIEWS)/model/$$file \
	    || { echo "FAIL the views' models were not written with $(LIBCMP_SDC_DIR)/$$file"; exit 1; }; \
	done

# LAYOUT SESSIONS
# $(call liberty_layout,CORNER,SPEF)
define liberty_layout
liberty-layout-$(1): liberty-constraints
	@for file in $(LIBCMP_NETLIST) $(2); do test -f $$$$file || { echo "FAIL no $$$$file"; exit 1; }; done
	rm -f $(LIBCMP_DIR)/$(1)/layout.tcl && mkdir -p $(LIBCMP_DIR)/$(1)
	LIBCMP_STEP=layout LIBCMP_CORNER=$(1) LIBCMP_DIR=$(LIBCMP_DIR)/$(1) LIBCMP_SDC=$(LIBCMP_SDC) \
		LIBCMP_NETLIST=$(LIBCMP_NETLIST) LIBCMP_SPEF=$(2) LIBCMP_THREADS=$(LIBCMP_THREADS) \
		$(OPENROAD) -exit -no_init scripts/compare_liberty.tcl > $(LIBCMP_DIR)/$(1)/layout.log 2>&1 \
		|| { grep "^FAIL" $(LIBCMP_DIR)/$(1)/layout.log || tail -n 20 $(LIBCMP_DIR)/$(1)/layout.log; exit 1; }
endef
$(foreach corner,$(LIBCMP_CORNERS),$(eval $(call liberty_layout,$(corner),$(LIBCMP_SPEF_$(corner)))))

# WRAPPER SESSIONS
# $(call liberty_view,CORNER,OUT_DIR,LIBERTY,LAYOUT_RESULTS)
define liberty_view
mkdir -p $(2) && rm -f $(2)/table.txt; \
test -f $(3) || { echo "FAIL no $(3)"; exit 1; }; \
test -f $(4) || { echo "FAIL no $(4) from the layout session"; exit 1; }; \
LIBCMP_STEP=view LIBCMP_CORNER=$(1) LIBCMP_DIR=$(2) LIBCMP_SDC=$(LIBCMP_SDC) LIBCMP_LIBERTY=$(3) \
	LIBCMP_LAYOUT=$(4) LIBCMP_TOLERANCE_PS=$(LIBCMP_TOLERANCE_PS) \
	$(STA) -no_init -exit scripts/compare_liberty.tcl > $(2)/view.log 2>&1; status=$$?; \
if [ -f $(2)/table.txt ]; then grep -v "^#" $(2)/table.txt; \
else tail -n 20 $(2)/view.log; echo "FAIL $(1): the wrapper session did not finish"; status=1; fi; \
test $$status -eq 0
endef

check-liberty: $(LIBCMP_LAYOUTS)
	@failed=""; \
	for corner in $(LIBCMP_CORNERS); do \
	  ( $(call liberty_view,$$corner,$(LIBCMP_DIR)/$$corner,$(LIBCMP_VIEWS)/pag_$$corner.lib,$(LIBCMP_DIR)/$$corner/layout.tcl) ) \
	    || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "liberty comparison failed at$$failed"; exit 1; fi; echo "liberty comparison passed"

# SELF-TEST
# The bad case doubles every setup arc of eg_ready in the slow view, which lets it arrive about 60 ps later. It is
# judged against the slow layout session of the last check-liberty, and must fail on that group whatever the others give.
LIBCMP_BAD_DIR = $(LIBCMP_DIR)/selftest
check-liberty-selftest: $(LIBCMP_SDC)
	rm -rf $(LIBCMP_BAD_DIR) && mkdir -p $(LIBCMP_BAD_DIR)
	awk -v pin=eg_ready -v factor=2 -f tests/cases/liberty_bad/scale_setup.awk $(LIBCMP_VIEWS)/pag_slow.lib \
		> $(LIBCMP_BAD_DIR)/pag_slow.lib
	! cmp -s $(LIBCMP_VIEWS)/pag_slow.lib $(LIBCMP_BAD_DIR)/pag_slow.lib || { echo "liberty: the bad case changed nothing"; exit 1; }
	@if ( $(call liberty_view,slow,$(LIBCMP_BAD_DIR),$(LIBCMP_BAD_DIR)/pag_slow.lib,$(LIBCMP_DIR)/slow/layout.tcl) ) \
	    > $(LIBCMP_BAD_DIR)/make.log 2>&1; then \
	  cat $(LIBCMP_BAD_DIR)/make.log; echo "liberty: the bad case passed"; exit 1; \
	elif ! grep -q "^FAIL slow eg_in setup" $(LIBCMP_BAD_DIR)/make.log; then \
	  tail -n 30 $(LIBCMP_BAD_DIR)/make.log; echo "liberty: the bad case did not fail on eg_ready's setup"; exit 1; \
	else \
	  grep "^FAIL" $(LIBCMP_BAD_DIR)/make.log; echo "liberty: bad case refused"; \
	fi
