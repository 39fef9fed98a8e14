include = ["signoff/pag.limits.toml", "signoff/pag_power.toml"]
design = "design.json"
patience = 3

[vars]
layout = "build/flow/13_finish"
stream = "build/flow/pag.gds"

[files]
synth = "build/synth/pag.v"
def = "$layout.def"
gds = "$stream"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pag_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pag_shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# SCAN PORTS IN FUNCTIONAL MODE
# Functional mode holds scan_en low and does not use the scan ports. The functional constraints give them a nominal
# budget of 100 ps, so that they stay constrained, and a minimum delay of zero, so that the flow's hold repair sees
# their early arrival; shift mode times them with the specification's shift budget. The sdc check refuses a budget
# of zero.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "asynchronous reset pins, each through a two-flop synchronizer in every domain that it resets"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_node.request", "u_ring.u_responder.acknowledge"]
reason = "levels of the four-phase request and acknowledge handshake of the register ring"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_node.request_write", "u_ring.u_node.request_address", "u_ring.u_node.request_data"]
reason = "request bundle, held from the request until the acknowledge; captured by the responder only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_responder.reply_status", "u_ring.u_responder.reply_data"]
reason = "reply bundle, loaded before the acknowledge rises; captured by the ring node only after the synchronized acknowledge"

# RELEASE 1.2 GOALS
# The project's own aims for release 1.2, below release 1.1's layout (r20); the specification's limits are in
# pag.limits.toml. The third aim, at most 6,000 hold buffers in the routed block, is no figure of the sign-off's, so
# make check-hold-buffers holds the final DEF to it (plan, Clock and power).
[[goal]]
figure = "cell_area_um2"           # standard-cell area, r20: 23,867.2 um2
max = 23867.2

[[goal]]
figure = "power_mw"                # power at TT on the workload, r20: 121.387 mW
max = 121.387

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["eg_hdr[48]", "eg_hdr[49]", "eg_hdr[50]", "eg_hdr[51]", "eg_hdr[52]", "eg_hdr[53]", "eg_hdr[54]", "eg_hdr[55]", "eg_hdr[56]", "eg_hdr[57]", "eg_hdr[58]", "eg_hdr[59]", "eg_hdr[60]", "eg_hdr[61]", "eg_hdr[62]", "eg_hdr[63]", "eg_hdr[80]", "eg_hdr[81]", "eg_hdr[82]", "eg_hdr[83]", "eg_hdr[84]", "eg_hdr[85]", "eg_hdr[86]", "eg_hdr[87]", "eg_hdr[88]", "eg_hdr[89]", "eg_hdr[90]", "eg_hdr[91]", "eg_hdr[92]", "eg_hdr[93]", "eg_hdr[94]", "eg_hdr[95]", "eg_hdr[96]", "eg_hdr[97]", "eg_hdr[98]", "eg_hdr[99]", "eg_hdr[100]", "eg_hdr[101]", "eg_hdr[102]", "eg_hdr[103]", "eg_hdr[104]", "eg_hdr[105]", "eg_hdr[106]", "eg_hdr[107]", "eg_hdr[121]", "eg_hdr[122]", "eg_hdr[123]", "eg_hdr[124]", "eg_hdr[126]", "eg_hdr[127]"]
reason = "reserved header fields (bits 107:80 and 63:48) and the zero bits of the opcode 0x21 are constant by the packet format"

[[allow]]
what = "unread_input"
names = ["sa_addr[0]", "sa_addr[1]", "sa_addr[2]", "sa_addr[3]", "sa_addr[4]", "sb_addr[0]", "sb_addr[1]", "sb_addr[2]", "sb_addr[3]", "sb_addr[4]"]
reason = "a store addresses a 32-byte block, so address bits 4:0 are ignored by the interface"

# FAULTS
# Each plants the failure of one case of the design review (doc/design_review.rst, DR-18 to DR-22, DR-33 and DR-60) in
# a copy of the project; the named bench run must then fail. The patches are written by scripts/make_faults.py.
[[fault]]
patch = "tests/faults/stall_order_queue.patch"
fails = "bench:run/test=banks"

[[fault]]
patch = "tests/faults/stall_order_fence.patch"
fails = "bench:run/test=fence"

[[fault]]
patch = "tests/faults/egress_core_reset.patch"
fails = "bench:run/test=core_reset"

[[fault]]
patch = "tests/faults/egress_no_power_reset.patch"
fails = "bench:run/test=core_reset"

[[fault]]
name = "egress_no_power_reset_four_state"
patch = "tests/faults/egress_no_power_reset.patch"
command = "make xprop"
says = "XPROP FAIL"

[[fault]]
patch = "tests/faults/ring_starved.patch"
fails = "bench:run/test=ring"

[[fault]]
patch = "tests/faults/no_clash_hold.patch"
fails = "bench:run/test=banks"

[[fault]]
patch = "tests/faults/unmatched_fence_lost.patch"
fails = "bench:run/test=fence"

[[fault]]
patch = "tests/faults/writeback_core_reset.patch"
fails = "bench:run/test=core_reset"

[[fault]]
patch = "tests/faults/ring_reset_command.patch"
fails = "bench:run/test=ring_reset"

[[fault]]
name = "payload_gate_open"
patch = "tests/faults/payload_gate_open.patch"
fails = "bench:run/test=workload"
