# Erigeron-VRC top level: implementation

include = "signoff/vrc_top.limits.toml"
design = "designs/vrc_top.json"

[files]
synth = "build/synth/vrc_top/synth.v"
def = "build/vrc_top/final.def"
gds = "build/vrc_top/final.gds"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/vrc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vrc_top_shift.sdc"]

# The hardened slice, placed eight times

[[macro]]
name = "vrc_slice"
lef = "build/vrc_slice/views/vrc_slice.lef"
gds = "build/vrc_slice/views/vrc_slice.gds"
lib = { SS = "build/vrc_slice/views/vrc_slice_SS.lib", FF = "build/vrc_slice/views/vrc_slice_FF.lib", TT = "build/vrc_slice/views/vrc_slice_TT.lib" }

# Memories inside the slice, with our own models

[[macro]]
name = "fakeram_256x64"
lef = "build/kit/asap7/lef/fakeram_256x64.lef"
lib = { typical = "build/kit/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["sim/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "build/kit/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "build/kit/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["sim/macros/fakeregfile_64x64.sv"]

# Scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and the chains are stitched after placement"

# Crossings

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "outside pin with no phase to core_clk, synchronized in u_core_reset before it reaches any other register"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "in shift the synchronizer's stages are scan cells loaded from their chain, and the reset does not act"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request"]
reason = "request of the register handshake, from hclk into u_core_registers.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_registers.acknowledge"]
reason = "acknowledge of the register handshake, from core_clk into u_ahb_slave.u_acknowledge_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.core_ready"]
reason = "core-ready level, from core_clk into u_ahb_slave.u_ready_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.held_index", "u_ahb_slave.held_write", "u_ahb_slave.held_data"]
reason = "held while the request is high and read by the core only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_core_registers.read_data"]
reason = "held until the request falls and read by the slave only once the synchronized acknowledge is seen"
