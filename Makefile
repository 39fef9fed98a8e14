# Monohull-PAG put aggregator: RTL to GDS, sign-off and hand-off views.

SHELL := /bin/bash
.DEFAULT_GOAL := all

BUILD ?= build
THREADS ?= 8
PYTHON ?= python3

include tools/tools.mk
include tools/sim.mk
include mk/synth.mk
-include mk/flow.mk
-include mk/model.mk
-include mk/views.mk
-include mk/checks.mk

.PHONY: all ci signoff clean

all: views

# CI: front-end sign-off, the flow through detailed routing, early checks on the placed design, floorplan and
# equivalence.
ci:
	signoff lock
	signoff run signoff/pag.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/ci-bench
	$(MAKE) route
	$(MAKE) check-floorplan
	signoff run signoff/pag.toml --early $(BUILD)/flow/8_place.def
	$(MAKE) check-route
	$(MAKE) equiv

signoff: views
	$(MAKE) checks
	signoff run signoff/pag.toml

clean:
	rm -rf $(BUILD)/*
