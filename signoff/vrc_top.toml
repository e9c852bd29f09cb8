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

# Bump feed points under each pad, written by flow/top/power_sources.py from the floorplan
[power]
mode = "func"
sources.VDD = [["M9", 9.200, 18.600], ["M9", 9.200, 21.800], ["M9", 9.200, 25.000], ["M9", 9.200, 28.200], ["M9", 9.200, 31.400], ["M9", 9.200, 118.600], ["M9", 9.200, 121.800], ["M9", 9.200, 125.000], ["M9", 9.200, 128.200], ["M9", 9.200, 131.400], ["M9", 9.200, 218.600], ["M9", 9.200, 221.800], ["M9", 9.200, 225.000], ["M9", 9.200, 228.200], ["M9", 9.200, 231.400], ["M9", 9.200, 318.600], ["M9", 9.200, 321.800], ["M9", 9.200, 325.000], ["M9", 9.200, 328.200], ["M9", 9.200, 331.400], ["M9", 59.200, 68.600], ["M9", 59.200, 71.800], ["M9", 59.200, 75.000], ["M9", 59.200, 78.200], ["M9", 59.200, 81.400], ["M9", 59.200, 168.600], ["M9", 59.200, 171.800], ["M9", 59.200, 175.000], ["M9", 59.200, 178.200], ["M9", 59.200, 181.400], ["M9", 59.200, 268.600], ["M9", 59.200, 271.800], ["M9", 59.200, 275.000], ["M9", 59.200, 278.200], ["M9", 59.200, 281.400], ["M9", 109.200, 18.600], ["M9", 109.200, 21.800], ["M9", 109.200, 25.000], ["M9", 109.200, 28.200], ["M9", 109.200, 31.400], ["M9", 109.200, 118.600], ["M9", 109.200, 121.800], ["M9", 109.200, 125.000], ["M9", 109.200, 128.200], ["M9", 109.200, 131.400], ["M9", 109.200, 218.600], ["M9", 109.200, 221.800], ["M9", 109.200, 225.000], ["M9", 109.200, 228.200], ["M9", 109.200, 231.400], ["M9", 109.200, 318.600], ["M9", 109.200, 321.800], ["M9", 109.200, 325.000], ["M9", 109.200, 328.200], ["M9", 109.200, 331.400], ["M9", 159.200, 68.600], ["M9", 159.200, 71.800], ["M9", 159.200, 75.000], ["M9", 159.200, 78.200], ["M9", 159.200, 81.400], ["M9", 159.200, 168.600], ["M9", 159.200, 171.800], ["M9", 159.200, 175.000], ["M9", 159.200, 178.200], ["M9", 159.200, 181.400], ["M9", 159.200, 268.600], ["M9", 159.200, 271.800], ["M9", 159.200, 275.000], ["M9", 159.200, 278.200], ["M9", 159.200, 281.400], ["M9", 209.200, 18.600], ["M9", 209.200, 21.800], ["M9", 209.200, 25.000], ["M9", 209.200, 28.200], ["M9", 209.200, 31.400], ["M9", 209.200, 118.600], ["M9", 209.200, 121.800], ["M9", 209.200, 125.000], ["M9", 209.200, 128.200], ["M9", 209.200, 131.400], ["M9", 209.200, 218.600], ["M9", 209.200, 221.800], ["M9", 209.200, 225.000], ["M9", 209.200, 228.200], ["M9", 209.200, 231.400], ["M9", 209.200, 318.600], ["M9", 209.200, 321.800], ["M9", 209.200, 325.000], ["M9", 209.200, 328.200], ["M9", 209.200, 331.400], ["M9", 259.200, 68.600], ["M9", 259.200, 71.800], ["M9", 259.200, 75.000], ["M9", 259.200, 78.200], ["M9", 259.200, 81.400], ["M9", 259.200, 168.600], ["M9", 259.200, 171.800], ["M9", 259.200, 175.000], ["M9", 259.200, 178.200], ["M9", 259.200, 181.400], ["M9", 259.200, 268.600], ["M9", 259.200, 271.800], ["M9", 259.200, 275.000], ["M9", 259.200, 278.200], ["M9", 259.200, 281.400], ["M9", 309.200, 18.600], ["M9", 309.200, 21.800], ["M9", 309.200, 25.000], ["M9", 309.200, 28.200], ["M9", 309.200, 31.400], ["M9", 309.200, 118.600], ["M9", 309.200, 121.800], ["M9", 309.200, 125.000], ["M9", 309.200, 128.200], ["M9", 309.200, 131.400], ["M9", 309.200, 218.600], ["M9", 309.200, 221.800], ["M9", 309.200, 225.000], ["M9", 309.200, 228.200], ["M9", 309.200, 231.400], ["M9", 309.200, 318.600], ["M9", 309.200, 321.800], ["M9", 309.200, 325.000], ["M9", 309.200, 328.200], ["M9", 309.200, 331.400], ["M9", 359.200, 68.600], ["M9", 359.200, 71.800], ["M9", 359.200, 75.000], ["M9", 359.200, 78.200], ["M9", 359.200, 81.400], ["M9", 359.200, 168.600], ["M9", 359.200, 171.800], ["M9", 359.200, 175.000], ["M9", 359.200, 178.200], ["M9", 359.200, 181.400], ["M9", 359.200, 268.600], ["M9", 359.200, 271.800], ["M9", 359.200, 275.000], ["M9", 359.200, 278.200], ["M9", 359.200, 281.400], ["M9", 409.200, 18.600], ["M9", 409.200, 21.800], ["M9", 409.200, 25.000], ["M9", 409.200, 28.200], ["M9", 409.200, 31.400], ["M9", 409.200, 118.600], ["M9", 409.200, 121.800], ["M9", 409.200, 125.000], ["M9", 409.200, 128.200], ["M9", 409.200, 131.400], ["M9", 409.200, 218.600], ["M9", 409.200, 221.800], ["M9", 409.200, 225.000], ["M9", 409.200, 228.200], ["M9", 409.200, 231.400], ["M9", 409.200, 318.600], ["M9", 409.200, 321.800], ["M9", 409.200, 325.000], ["M9", 409.200, 328.200], ["M9", 409.200, 331.400], ["M9", 459.200, 68.600], ["M9", 459.200, 71.800], ["M9", 459.200, 75.000], ["M9", 459.200, 78.200], ["M9", 459.200, 81.400], ["M9", 459.200, 168.600], ["M9", 459.200, 171.800], ["M9", 459.200, 175.000], ["M9", 459.200, 178.200], ["M9", 459.200, 181.400], ["M9", 459.200, 268.600], ["M9", 459.200, 271.800], ["M9", 459.200, 275.000], ["M9", 459.200, 278.200], ["M9", 459.200, 281.400]]
sources.VSS = [["M9", 14.800, 68.600], ["M9", 14.800, 71.800], ["M9", 14.800, 75.000], ["M9", 14.800, 78.200], ["M9", 14.800, 81.400], ["M9", 14.800, 168.600], ["M9", 14.800, 171.800], ["M9", 14.800, 175.000], ["M9", 14.800, 178.200], ["M9", 14.800, 181.400], ["M9", 14.800, 268.600], ["M9", 14.800, 271.800], ["M9", 14.800, 275.000], ["M9", 14.800, 278.200], ["M9", 14.800, 281.400], ["M9", 64.800, 18.600], ["M9", 64.800, 21.800], ["M9", 64.800, 25.000], ["M9", 64.800, 28.200], ["M9", 64.800, 31.400], ["M9", 64.800, 118.600], ["M9", 64.800, 121.800], ["M9", 64.800, 125.000], ["M9", 64.800, 128.200], ["M9", 64.800, 131.400], ["M9", 64.800, 218.600], ["M9", 64.800, 221.800], ["M9", 64.800, 225.000], ["M9", 64.800, 228.200], ["M9", 64.800, 231.400], ["M9", 64.800, 318.600], ["M9", 64.800, 321.800], ["M9", 64.800, 325.000], ["M9", 64.800, 328.200], ["M9", 64.800, 331.400], ["M9", 114.800, 68.600], ["M9", 114.800, 71.800], ["M9", 114.800, 75.000], ["M9", 114.800, 78.200], ["M9", 114.800, 81.400], ["M9", 114.800, 168.600], ["M9", 114.800, 171.800], ["M9", 114.800, 175.000], ["M9", 114.800, 178.200], ["M9", 114.800, 181.400], ["M9", 114.800, 268.600], ["M9", 114.800, 271.800], ["M9", 114.800, 275.000], ["M9", 114.800, 278.200], ["M9", 114.800, 281.400], ["M9", 164.800, 18.600], ["M9", 164.800, 21.800], ["M9", 164.800, 25.000], ["M9", 164.800, 28.200], ["M9", 164.800, 31.400], ["M9", 164.800, 118.600], ["M9", 164.800, 121.800], ["M9", 164.800, 125.000], ["M9", 164.800, 128.200], ["M9", 164.800, 131.400], ["M9", 164.800, 218.600], ["M9", 164.800, 221.800], ["M9", 164.800, 225.000], ["M9", 164.800, 228.200], ["M9", 164.800, 231.400], ["M9", 164.800, 318.600], ["M9", 164.800, 321.800], ["M9", 164.800, 325.000], ["M9", 164.800, 328.200], ["M9", 164.800, 331.400], ["M9", 214.800, 68.600], ["M9", 214.800, 71.800], ["M9", 214.800, 75.000], ["M9", 214.800, 78.200], ["M9", 214.800, 81.400], ["M9", 214.800, 168.600], ["M9", 214.800, 171.800], ["M9", 214.800, 175.000], ["M9", 214.800, 178.200], ["M9", 214.800, 181.400], ["M9", 214.800, 268.600], ["M9", 214.800, 271.800], ["M9", 214.800, 275.000], ["M9", 214.800, 278.200], ["M9", 214.800, 281.400], ["M9", 264.800, 18.600], ["M9", 264.800, 21.800], ["M9", 264.800, 25.000], ["M9", 264.800, 28.200], ["M9", 264.800, 31.400], ["M9", 264.800, 118.600], ["M9", 264.800, 121.800], ["M9", 264.800, 125.000], ["M9", 264.800, 128.200], ["M9", 264.800, 131.400], ["M9", 264.800, 218.600], ["M9", 264.800, 221.800], ["M9", 264.800, 225.000], ["M9", 264.800, 228.200], ["M9", 264.800, 231.400], ["M9", 314.800, 68.600], ["M9", 314.800, 71.800], ["M9", 314.800, 75.000], ["M9", 314.800, 78.200], ["M9", 314.800, 81.400], ["M9", 314.800, 168.600], ["M9", 314.800, 171.800], ["M9", 314.800, 175.000], ["M9", 314.800, 178.200], ["M9", 314.800, 181.400], ["M9", 314.800, 268.600], ["M9", 314.800, 271.800], ["M9", 314.800, 275.000], ["M9", 314.800, 278.200], ["M9", 314.800, 281.400], ["M9", 364.800, 18.600], ["M9", 364.800, 21.800], ["M9", 364.800, 25.000], ["M9", 364.800, 28.200], ["M9", 364.800, 31.400], ["M9", 364.800, 118.600], ["M9", 364.800, 121.800], ["M9", 364.800, 125.000], ["M9", 364.800, 128.200], ["M9", 364.800, 131.400], ["M9", 364.800, 218.600], ["M9", 364.800, 221.800], ["M9", 364.800, 225.000], ["M9", 364.800, 228.200], ["M9", 364.800, 231.400], ["M9", 364.800, 318.600], ["M9", 364.800, 321.800], ["M9", 364.800, 325.000], ["M9", 364.800, 328.200], ["M9", 364.800, 331.400], ["M9", 414.800, 68.600], ["M9", 414.800, 71.800], ["M9", 414.800, 75.000], ["M9", 414.800, 78.200], ["M9", 414.800, 81.400], ["M9", 414.800, 168.600], ["M9", 414.800, 171.800], ["M9", 414.800, 175.000], ["M9", 414.800, 178.200], ["M9", 414.800, 181.400], ["M9", 414.800, 268.600], ["M9", 414.800, 271.800], ["M9", 414.800, 275.000], ["M9", 414.800, 278.200], ["M9", 414.800, 281.400], ["M9", 464.800, 18.600], ["M9", 464.800, 21.800], ["M9", 464.800, 25.000], ["M9", 464.800, 28.200], ["M9", 464.800, 31.400], ["M9", 464.800, 118.600], ["M9", 464.800, 121.800], ["M9", 464.800, 125.000], ["M9", 464.800, 128.200], ["M9", 464.800, 131.400], ["M9", 464.800, 218.600], ["M9", 464.800, 221.800], ["M9", 464.800, 225.000], ["M9", 464.800, 228.200], ["M9", 464.800, 231.400], ["M9", 464.800, 318.600], ["M9", 464.800, 321.800], ["M9", 464.800, 325.000], ["M9", 464.800, 328.200], ["M9", 464.800, 331.400]]
