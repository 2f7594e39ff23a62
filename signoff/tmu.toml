include = ["signoff/tmu.limits.toml", "signoff/tmu.bumps.toml"]
design = "design.json"

[files]
synth = "build/tmu/synth/tmu.v"
def = "build/tmu/final/tmu.def"
gds = "build/tmu/final/tmu.gds"

[[mode]]
name = "func"
sdc = ["constraints/tmu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tmu_shift.sdc"]

# Hardened engine, from its own level's build
[[macro]]
name = "tmu_engine"
lef = "build/engine/views/tmu_engine.lef"
gds = "build/engine/final/engine.gds"
lib = { slow = "build/engine/views/tmu_engine_ss.lib", typical = "build/engine/views/tmu_engine_tt.lib", fast = "build/engine/views/tmu_engine_ff.lib" }

# Memories of the top and of the engine, with models of their own because the kit's register file models have other ports
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/macros/fakeram7_256x34.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[power]
macro_mw.fakeregfile_128x64 = 4.0

# Asynchronous resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "outside pins, each through a two-flop synchronizer in its own clock domain"

# Crossings between the ring and the core, the held words first because the request pattern also covers them
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_write*", "u_ring_node.request_clear*"]
reason = "held by the ring node while its access is outstanding, and read by the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_bridge.response*", "u_register_bridge.refused*"]
reason = "held by the core from its answer to the next access, and read by the ring node only after the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request*", "u_register_bridge.acknowledge*", "u_register_bridge.running*"]
reason = "the ring node's request phase, the core's acknowledge phase and its running state, each through a two-flop synchronizer"

# Scan outputs in the functional mode, with a nominal budget
[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.1]

# Scan
[[inserted]]
hold = { scan_en = 0, "u_engine*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and the chains are stitched after placement; the top's own chain segments then feed the scan inputs of u_engine0, which are held at 0 so that both netlists give the engines the same inputs in functional mode"

# Reserved header bits
[[allow]]
what = "unread_input"
names = ["hdr_data[74]", "hdr_data[75]", "hdr_data[76]", "hdr_data[77]", "hdr_data[78]", "hdr_data[79]"]
reason = "bits [79:74] of a header are reserved and ignored, as the interface specification states"
