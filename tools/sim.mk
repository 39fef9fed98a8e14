# Testbench runs with Poppy: two-state through its Verilator interface, four-state for the reset check.

BUILD ?= build
POPPY ?= poppy
SIM_DIR ?= $(BUILD)/bench
SIM_THREADS ?= 4
SIM_PERIOD ?= 0.714
SIM_RTL := rtl/pag_pkg.sv $(filter-out rtl/pag_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
           rtl/models/fakeregfile_64x64.sv rtl/models/fakeram7_128x64.sv
SIM_CELLS := tb/cells/icg_model.sv
SIM_BENCH := model/pag_model.sv tb/pag_tb.sv
SIM_BINARY := $(SIM_DIR)/obj/pag_tb

# One entry for each run: the test name, and after a colon its seed.
SIM_RUNS ?= workload latency banks timeout fence egress ring peer_table core_reset reset_ring_access \
            ring_reset random:7

sim_plusargs = +test=$(word 1,$(subst :, ,$(1))) $(if $(word 2,$(subst :, ,$(1))),+seed=$(word 2,$(subst :, ,$(1))))

.PHONY: sim sim-one sim-build xprop

sim-build: $(SIM_BINARY)

$(SIM_BINARY): $(SIM_RTL) $(SIM_CELLS) $(SIM_BENCH)
	mkdir -p $(SIM_DIR)
	$(POPPY) verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  -j $(SIM_THREADS) --top-module pag_tb -Mdir $(SIM_DIR)/obj -o pag_tb \
	  $(SIM_RTL) $(SIM_CELLS) $(SIM_BENCH) > $(SIM_DIR)/build.log 2>&1 || (tail -20 $(SIM_DIR)/build.log; exit 1)

# Every run, each judged by its last line.
sim: $(SIM_BINARY)
	@failed=0; for run in $(SIM_RUNS); do \
	  name=$$(echo $$run | tr ':' '_'); \
	  start=$$(date +%s%N); \
	  timeout 120 $(SIM_BINARY) $$(echo $$run | awk -F: '{printf "+test=%s", $$1; if ($$2 != "") printf " +seed=%s", $$2}') \
	    +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/$$name.log 2>&1; \
	  end=$$(date +%s%N); \
	  last=$$(grep -v '^- ' $(SIM_DIR)/$$name.log | tail -1); \
	  printf '%-20s %6d ms  %s\n' $$name $$(( (end - start) / 1000000 )) "$$last"; \
	  if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(SIM_DIR)/$$name.log; then failed=1; fi; \
	done; \
	exit $$failed

# One run, judged by its last line as in sim.
SIM_ONE_LOG = $(SIM_DIR)/$(subst :,_,$(TEST)).log

sim-one: $(SIM_BINARY)
	$(SIM_BINARY) $(call sim_plusargs,$(TEST)) $(if $(SEED),+seed=$(SEED)) +period_ns=$(SIM_PERIOD) \
	  > $(SIM_ONE_LOG) 2>&1; cat $(SIM_ONE_LOG)
	@test "$$(grep -v '^- ' $(SIM_ONE_LOG) | tail -1)" = "BENCH PASS" && ! grep -q 'BENCH FAIL' $(SIM_ONE_LOG)

# Four-state run from power-up: no control output may be unknown once both resets have ended.
XPROP_RTL ?= $(SIM_RTL)

xprop:
	mkdir -p $(SIM_DIR)
	$(POPPY) sim --timescale 1ns/1ps --threads 1 --top pag_xprop_tb --seed 1 \
	  $(XPROP_RTL) $(SIM_CELLS) tb/pag_xprop_tb.sv > $(SIM_DIR)/xprop.log 2>&1; \
	  status=$$?; tail -3 $(SIM_DIR)/xprop.log; \
	  test $$status -eq 0 && grep -q '^XPROP PASS' $(SIM_DIR)/xprop.log
