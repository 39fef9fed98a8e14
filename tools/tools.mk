# TOOLS
GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
TOOL_THREADS ?= 4

# LAYOUT
# The flow's stages run as Tcl scripts in the place-and-route tool; the flow include adds -exit and the script.
PNR = $(LAYPNR) -no_init -no_splash -threads $(FLOW_THREADS)

# SYNTHESIS
# With a run record, gatesyn ends with 2 where a constraint fails or names nothing (SDC-002), which it would
# otherwise only warn of. The netlist of such a run is removed.
# $(call run_synthesis,OUT_DIR,TECH_DIR,SDC_FILE)
define run_synthesis
$(GATESYN) --run-record $(1)/run.json tools/synth.tcl out $(1) tech $(2) rtl $(RTL_DIR) sdc $(3) \
	banks $(NUM_BANKS) threads $(TOOL_THREADS) > $(1)/synth.log 2>&1 \
	|| { grep -E "ERROR|SDC-002" $(1)/synth.log || tail -n 30 $(1)/synth.log; rm -f $(1)/pag.v; exit 1; }
endef

# EQUIVALENCE
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real folder above the work
# folder, with its inputs one level down. The job proves functional mode (scan_en low) with the scan outputs dropped.
# Test inputs that a netlist has and the RTL lacks (NAME=VALUE) are tied to their functional value in the copy,
# because eqcheck compares only designs with the same ports. Those that the RTL has too are held by the job.
# $(call run_equivalence,NETLIST,WORK_DIR,HINTS_DIR,TEST_INPUTS)
define run_equivalence
rm -rf $(2) && mkdir -p $(2)
$(GATESYN) ref --top pag $(addprefix --lib ,$(TECH_SLOW_LIBS) $(TECH_MACRO_LIBS)) -G NUM_BANKS=$(NUM_BANKS) \
	--remove-port scan_out --findings $(2)/ref.found -o $(2)/ref.v $(RTL_SOURCES) > $(2)/ref.log 2>&1 \
	|| { tail -n 30 $(2)/ref.log; exit 1; }
$(PYTHON) tools/eqcheck/drop_outputs.py --top pag --port scan_out $(1) $(2)/net.v
$(PYTHON) tools/eqcheck/hold_inputs.py --top pag $(addprefix --input ,$(4)) $(2)/net.v $(2)/ref.v > $(2)/held.txt
golden_x=free; if grep -qE '^(x|undriven|full_case|parallel_case) ' $(2)/ref.found; then golden_x=dont_care; fi; \
	work=$$(realpath $(2)); root=$$(dirname $$work); work=$$(basename $$work); hints=$$(realpath $(3)); \
	case $$hints in $$root/*) hints=$${hints#$$root/};; esac; \
	held=$$(cat $(2)/held.txt); libs=$$(printf "'%s', " $(TECH_SLOW_LIBS) $(TECH_MACRO_LIBS)); \
	sed -e "s|@WORK@|$$work|g" -e "s|@HINTS@|$$hints|g" -e "s|@GOLDEN_X@|$$golden_x|g" -e "s|@LIBERTY@|$${libs%, }|g" \
	    -e "s|@HELD@|$$held|g" -e "s|@THREADS@|$(TOOL_THREADS)|g" tools/eqcheck/job.yaml > $(2)/job.yaml; \
	echo "equivalence: golden_x $$golden_x, held scan_en: 0$$held, job $(2)/job.yaml"; \
	cd $$root && $(EQCHECK) --config $$work/job.yaml > $$work/run.log 2>&1; status=$$?; \
	grep -h "Verdict" $$work/run.log; exit $$status
endef
