# SCAN SHIFT SIMULATION
# Four-state from X, with the kit's cell models; scripts/check_scan.py writes the bench and its file list.
# $(call scan_simulation,WORK_DIR)
define scan_simulation
timeout 1800 $(POPPY) sim --timescale 1ns/1ps --threads $(TOOL_THREADS) --top scan_shift_tb -f $(1)/sources.f \
	> $(1)/simulation.log 2>&1 || { tail -n 20 $(1)/simulation.log; exit 1; }
endef

# SCAN TEST AND TRAFFIC SIMULATION
# The bench's after_scan test on the routed netlist, four-state from X with the kit's cell models and without their
# timing paths and checks. Poppy builds in threads of its own beside those that simulate, so two of each keep the run
# within four; four of each were no faster. The exit code goes to a file, because the judge reads it beside the log.
# $(call scan_traffic_simulation,WORK_DIR,SEED,PLUSARGS,PLUSARG_FILES)
define scan_traffic_simulation
timeout $(SCAN_TRAFFIC_TIME_LIMIT) $(POPPY) sim --timescale 1ns/1ps --threads 2 --build-threads 2 -nospecify \
	--top pag_tb --seed $(2) -f $(1)/sources.f -f $(1)/chains.f $(addprefix -f ,$(4)) +test=after_scan +seed=$(2) $(3) \
	> $(1)/simulation.log 2>&1; echo $$? > $(1)/simulation.status
endef
