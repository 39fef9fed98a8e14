include = "signoff/pag.limits.toml"
design = "design.json"
patience = 3

[vars]
layout = "build/flow/13_finish"

[files]
synth = "build/synth/pag.v"
def = "$layout.def"
gds = "build/flow/pag.gds"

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
