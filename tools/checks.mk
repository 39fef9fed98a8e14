# SCAN SHIFT SIMULATION
# Four-state from X, with the kit's cell models; scripts/check_scan.py writes the bench and its file list.
# $(call scan_simulation,WORK_DIR)
define scan_simulation
timeout 1800 $(POPPY) sim --timescale 1ns/1ps --threads $(TOOL_THREADS) --top scan_shift_tb -f $(1)/sources.f \
	> $(1)/simulation.log 2>&1 || { tail -n 20 $(1)/simulation.log; exit 1; }
endef
