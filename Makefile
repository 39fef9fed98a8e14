# Monohull-PAG put aggregator: RTL to GDS, sign-off and hand-off views.

SHELL := /bin/bash
.DEFAULT_GOAL := all

BUILD ?= build
THREADS ?= 8
PYTHON ?= python3

include tools/tools.mk
include tools/sim.mk
include mk/synth.mk
include mk/flow.mk
include mk/model.mk
include mk/views.mk
include mk/liberty.mk
include mk/checks.mk

.PHONY: all ci signoff clean

all: views

# CI: front-end sign-off, the flow through detailed routing, fill and GDS, early checks on the placed design, the
# floorplan check, equivalence of the routed netlist to the RTL, and the project's own checks that need no full
# sign-off run, the scan checks among them.
ci:
	signoff lock
	signoff run signoff/pag.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-bench -j 4
	$(MAKE) finish
	$(MAKE) check-route
	$(MAKE) check-floorplan
	signoff run signoff/pag.toml --early $(BUILD)/flow/8_place.def --out $(BUILD)/signoff/ci-early -j 4
	$(MAKE) equiv EQUIV_NETLIST=$(FLOW_DIR)/12_eco.v
	$(MAKE) check-slvt check-hold-buffers check-scan check-scan-capture check-scan-traffic check-scan-traffic-late \
		scan-capture-flops checks-selftest
	$(MAKE) xprop

# Full sign-off: every level from a clean checkout to GDS, the command, then the project's own checks, which read the
# command's report and parasitics. The release bars apply, so an item left open fails the run, and the run's figures
# are compared with runs/signoff.csv, which a release may not write: renew it first with a run of --record.
SIGNOFF_CONFIG ?= signoff/pag.toml
SIGNOFF_FLAGS ?= --release -j 8

signoff: views
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)
	$(MAKE) checks

clean:
	rm -rf $(BUILD)/*
