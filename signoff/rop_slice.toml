include = "signoff/rop_slice.limits.toml"
design = "design.json"
patience = 6

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the kit's register file models have other ports, and the tag RAM ships none
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

# scan outputs, read on the ring clock, carry data only in shift
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
reason = "outside shift each scan output follows the last flop of its chain, and nothing reads it"

# resets, each into a two-flop synchronizer of its own domain
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func", "mbist"]
reason = "asynchronous assertion, release through the domain's own two-flop synchronizer"

# ring handshake: request, acknowledge and the core's reset state
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_station.request", "u_ring_core_port.acknowledge", "u_ring_core_port.core_in_reset"]
reason = "four-phase request and acknowledge, and a level, each into a two-flop synchronizer"

# data held through each handshake
[[crossing]]
scheme = "qualified"
from = ["u_ring_station.request_write", "u_ring_station.request_address", "u_ring_station.request_data", "u_ring_core_port.acknowledge_data"]
reason = "held from before the request or acknowledge rises until the handshake ends, and loaded only after the synchronized request or acknowledge"

# scan chains, stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by the flow after global placement; in the RTL the scan inputs are unread and the scan outputs are tied low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between the core and ring clock domains"

# hand-off views: the committed copies against those that make handoff built from this database
[[rebuilt]]
committed = "handoff/views/*.lef"
built = "build/handoff/*.lef"

[[rebuilt]]
committed = "handoff/views/*.lib"
built = "build/handoff/*.lib"

[[rebuilt]]
committed = "handoff/views/*.txt"
built = "build/handoff/*.txt"
