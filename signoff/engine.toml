include = "signoff/engine.limits.toml"
design = "designs/engine.json"

[files]
synth = "build/engine/synth/engine.v"
def = "build/engine/final/engine.def"
gds = "build/engine/final/engine.gds"

[[mode]]
name = "func"
sdc = ["constraints/engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/engine_shift.sdc"]

# Memories, with models of their own because the kit's register file models have other ports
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

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

# Used by the rest of the design, which the bench simulates around the engine
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[power]
macro_mw.fakeram7_256x32 = 4.0
macro_mw.fakeram7_256x34 = 4.0
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeregfile_64x64 = 4.0

# Crossings between the ring and the core
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.halt*", "u_ring.access_request*", "u_access.access_acknowledge*", "core_running*"]
reason = "halt, the ring's register request, its acknowledge and the core's running state, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.access_write*", "u_ring.access_address*", "u_ring.access_data*"]
reason = "held by the ring node while its access is outstanding, and read by the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_access.access_read_data*", "u_access.access_refused*"]
reason = "held by the core from its answer to the next access, and read by the ring node only after the synchronized acknowledge"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and the chains are stitched after placement"

# Port budgets, derived in the constraints guide
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.350]

[[timing.port]]
name = ["disp_valid", "disp_next", "disp_thread", "disp_beat", "disp_data", "evt_ready"]
modes = ["func"]
input_ns = [0.0, 0.690]

[[timing.port]]
name = ["disp_ready", "evt_valid", "evt_data", "rel_valid", "rel_next", "rel_thread"]
modes = ["func"]
output_ns = [-0.040, 0.690]

[[timing.port]]
name = ["ring_rst_n", "ring_in_valid", "ring_in_data"]
modes = ["func"]
input_ns = [0.0, 6.5]

[[timing.port]]
name = ["ring_out_valid", "ring_out_data"]
modes = ["func"]
output_ns = [-0.040, 6.5]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.1]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 6.5]
output_ns = [-0.040, 6.5]
