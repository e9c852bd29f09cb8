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

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
modes = ["func"]
reason = "in functional mode scan_en holds every scan flop of the slices on its functional input, so a scan input reaches no register (the slice's functional-mode equivalence with its RTL proves it), and setup is not timed on it"

# Ports that the logic does not need

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "only bit 1 of HTRANS tells a transfer from IDLE or BUSY, and CONTROL, the one writable register, takes write data bits 1 and 0"


# Bump feed points under each pad, written by flow/top/power_sources.py from the floorplan
[power]
mode = "func"
sources.VDD = [["M9", 14.000, 18.600], ["M9", 14.000, 21.800], ["M9", 14.000, 25.000], ["M9", 14.000, 28.200], ["M9", 14.000, 31.400], ["M9", 14.000, 118.600], ["M9", 14.000, 121.800], ["M9", 14.000, 125.000], ["M9", 14.000, 128.200], ["M9", 14.000, 131.400], ["M9", 14.000, 218.600], ["M9", 14.000, 221.800], ["M9", 14.000, 225.000], ["M9", 14.000, 228.200], ["M9", 14.000, 231.400], ["M9", 14.000, 318.600], ["M9", 14.000, 321.800], ["M9", 14.000, 325.000], ["M9", 14.000, 328.200], ["M9", 14.000, 331.400], ["M9", 64.000, 68.600], ["M9", 64.000, 71.800], ["M9", 64.000, 75.000], ["M9", 64.000, 78.200], ["M9", 64.000, 81.400], ["M9", 64.000, 168.600], ["M9", 64.000, 171.800], ["M9", 64.000, 175.000], ["M9", 64.000, 178.200], ["M9", 64.000, 181.400], ["M9", 64.000, 268.600], ["M9", 64.000, 271.800], ["M9", 64.000, 275.000], ["M9", 64.000, 278.200], ["M9", 64.000, 281.400], ["M9", 114.000, 18.600], ["M9", 114.000, 21.800], ["M9", 114.000, 25.000], ["M9", 114.000, 28.200], ["M9", 114.000, 31.400], ["M9", 114.000, 118.600], ["M9", 114.000, 121.800], ["M9", 114.000, 125.000], ["M9", 114.000, 128.200], ["M9", 114.000, 131.400], ["M9", 114.000, 218.600], ["M9", 114.000, 221.800], ["M9", 114.000, 225.000], ["M9", 114.000, 228.200], ["M9", 114.000, 231.400], ["M9", 114.000, 318.600], ["M9", 114.000, 321.800], ["M9", 114.000, 325.000], ["M9", 114.000, 328.200], ["M9", 114.000, 331.400], ["M9", 164.000, 68.600], ["M9", 164.000, 71.800], ["M9", 164.000, 75.000], ["M9", 164.000, 78.200], ["M9", 164.000, 81.400], ["M9", 164.000, 168.600], ["M9", 164.000, 171.800], ["M9", 164.000, 175.000], ["M9", 164.000, 178.200], ["M9", 164.000, 181.400], ["M9", 164.000, 268.600], ["M9", 164.000, 271.800], ["M9", 164.000, 275.000], ["M9", 164.000, 278.200], ["M9", 164.000, 281.400], ["M9", 214.000, 18.600], ["M9", 214.000, 21.800], ["M9", 214.000, 25.000], ["M9", 214.000, 28.200], ["M9", 214.000, 31.400], ["M9", 214.000, 118.600], ["M9", 214.000, 121.800], ["M9", 214.000, 125.000], ["M9", 214.000, 128.200], ["M9", 214.000, 131.400], ["M9", 214.000, 218.600], ["M9", 214.000, 221.800], ["M9", 214.000, 225.000], ["M9", 214.000, 228.200], ["M9", 214.000, 231.400], ["M9", 214.000, 318.600], ["M9", 214.000, 321.800], ["M9", 214.000, 325.000], ["M9", 214.000, 328.200], ["M9", 214.000, 331.400], ["M9", 264.000, 68.600], ["M9", 264.000, 71.800], ["M9", 264.000, 75.000], ["M9", 264.000, 78.200], ["M9", 264.000, 81.400], ["M9", 264.000, 168.600], ["M9", 264.000, 171.800], ["M9", 264.000, 175.000], ["M9", 264.000, 178.200], ["M9", 264.000, 181.400], ["M9", 264.000, 268.600], ["M9", 264.000, 271.800], ["M9", 264.000, 275.000], ["M9", 264.000, 278.200], ["M9", 264.000, 281.400], ["M9", 314.000, 18.600], ["M9", 314.000, 21.800], ["M9", 314.000, 25.000], ["M9", 314.000, 28.200], ["M9", 314.000, 31.400], ["M9", 314.000, 118.600], ["M9", 314.000, 121.800], ["M9", 314.000, 125.000], ["M9", 314.000, 128.200], ["M9", 314.000, 131.400], ["M9", 314.000, 218.600], ["M9", 314.000, 221.800], ["M9", 314.000, 225.000], ["M9", 314.000, 228.200], ["M9", 314.000, 231.400], ["M9", 314.000, 318.600], ["M9", 314.000, 321.800], ["M9", 314.000, 325.000], ["M9", 314.000, 328.200], ["M9", 314.000, 331.400], ["M9", 364.000, 68.600], ["M9", 364.000, 71.800], ["M9", 364.000, 75.000], ["M9", 364.000, 78.200], ["M9", 364.000, 81.400], ["M9", 364.000, 168.600], ["M9", 364.000, 171.800], ["M9", 364.000, 175.000], ["M9", 364.000, 178.200], ["M9", 364.000, 181.400], ["M9", 364.000, 268.600], ["M9", 364.000, 271.800], ["M9", 364.000, 275.000], ["M9", 364.000, 278.200], ["M9", 364.000, 281.400], ["M9", 414.000, 18.600], ["M9", 414.000, 21.800], ["M9", 414.000, 25.000], ["M9", 414.000, 28.200], ["M9", 414.000, 31.400], ["M9", 414.000, 118.600], ["M9", 414.000, 121.800], ["M9", 414.000, 125.000], ["M9", 414.000, 128.200], ["M9", 414.000, 131.400], ["M9", 414.000, 218.600], ["M9", 414.000, 221.800], ["M9", 414.000, 225.000], ["M9", 414.000, 228.200], ["M9", 414.000, 231.400], ["M9", 414.000, 318.600], ["M9", 414.000, 321.800], ["M9", 414.000, 325.000], ["M9", 414.000, 328.200], ["M9", 414.000, 331.400], ["M9", 464.000, 68.600], ["M9", 464.000, 71.800], ["M9", 464.000, 75.000], ["M9", 464.000, 78.200], ["M9", 464.000, 81.400], ["M9", 464.000, 168.600], ["M9", 464.000, 171.800], ["M9", 464.000, 175.000], ["M9", 464.000, 178.200], ["M9", 464.000, 181.400], ["M9", 464.000, 268.600], ["M9", 464.000, 271.800], ["M9", 464.000, 275.000], ["M9", 464.000, 278.200], ["M9", 464.000, 281.400], ["M9", 514.000, 18.600], ["M9", 514.000, 21.800], ["M9", 514.000, 25.000], ["M9", 514.000, 28.200], ["M9", 514.000, 31.400], ["M9", 514.000, 118.600], ["M9", 514.000, 121.800], ["M9", 514.000, 125.000], ["M9", 514.000, 128.200], ["M9", 514.000, 131.400], ["M9", 514.000, 218.600], ["M9", 514.000, 221.800], ["M9", 514.000, 225.000], ["M9", 514.000, 228.200], ["M9", 514.000, 231.400], ["M9", 514.000, 318.600], ["M9", 514.000, 321.800], ["M9", 514.000, 325.000], ["M9", 514.000, 328.200], ["M9", 514.000, 331.400]]
sources.VSS = [["M9", 8.400, 68.600], ["M9", 8.400, 71.800], ["M9", 8.400, 75.000], ["M9", 8.400, 78.200], ["M9", 8.400, 81.400], ["M9", 8.400, 168.600], ["M9", 8.400, 171.800], ["M9", 8.400, 175.000], ["M9", 8.400, 178.200], ["M9", 8.400, 181.400], ["M9", 8.400, 268.600], ["M9", 8.400, 271.800], ["M9", 8.400, 275.000], ["M9", 8.400, 278.200], ["M9", 8.400, 281.400], ["M9", 58.400, 18.600], ["M9", 58.400, 21.800], ["M9", 58.400, 25.000], ["M9", 58.400, 28.200], ["M9", 58.400, 31.400], ["M9", 58.400, 118.600], ["M9", 58.400, 121.800], ["M9", 58.400, 125.000], ["M9", 58.400, 128.200], ["M9", 58.400, 131.400], ["M9", 58.400, 218.600], ["M9", 58.400, 221.800], ["M9", 58.400, 225.000], ["M9", 58.400, 228.200], ["M9", 58.400, 231.400], ["M9", 58.400, 318.600], ["M9", 58.400, 321.800], ["M9", 58.400, 325.000], ["M9", 58.400, 328.200], ["M9", 58.400, 331.400], ["M9", 108.400, 68.600], ["M9", 108.400, 71.800], ["M9", 108.400, 75.000], ["M9", 108.400, 78.200], ["M9", 108.400, 81.400], ["M9", 108.400, 168.600], ["M9", 108.400, 171.800], ["M9", 108.400, 175.000], ["M9", 108.400, 178.200], ["M9", 108.400, 181.400], ["M9", 108.400, 268.600], ["M9", 108.400, 271.800], ["M9", 108.400, 275.000], ["M9", 108.400, 278.200], ["M9", 108.400, 281.400], ["M9", 158.400, 18.600], ["M9", 158.400, 21.800], ["M9", 158.400, 25.000], ["M9", 158.400, 28.200], ["M9", 158.400, 31.400], ["M9", 158.400, 118.600], ["M9", 158.400, 121.800], ["M9", 158.400, 125.000], ["M9", 158.400, 128.200], ["M9", 158.400, 131.400], ["M9", 158.400, 218.600], ["M9", 158.400, 221.800], ["M9", 158.400, 225.000], ["M9", 158.400, 228.200], ["M9", 158.400, 231.400], ["M9", 158.400, 318.600], ["M9", 158.400, 321.800], ["M9", 158.400, 325.000], ["M9", 158.400, 328.200], ["M9", 158.400, 331.400], ["M9", 208.400, 68.600], ["M9", 208.400, 71.800], ["M9", 208.400, 75.000], ["M9", 208.400, 78.200], ["M9", 208.400, 81.400], ["M9", 208.400, 168.600], ["M9", 208.400, 171.800], ["M9", 208.400, 175.000], ["M9", 208.400, 178.200], ["M9", 208.400, 181.400], ["M9", 208.400, 268.600], ["M9", 208.400, 271.800], ["M9", 208.400, 275.000], ["M9", 208.400, 278.200], ["M9", 208.400, 281.400], ["M9", 258.400, 18.600], ["M9", 258.400, 21.800], ["M9", 258.400, 25.000], ["M9", 258.400, 28.200], ["M9", 258.400, 31.400], ["M9", 258.400, 118.600], ["M9", 258.400, 121.800], ["M9", 258.400, 125.000], ["M9", 258.400, 128.200], ["M9", 258.400, 131.400], ["M9", 258.400, 218.600], ["M9", 258.400, 221.800], ["M9", 258.400, 225.000], ["M9", 258.400, 228.200], ["M9", 258.400, 231.400], ["M9", 308.400, 68.600], ["M9", 308.400, 71.800], ["M9", 308.400, 75.000], ["M9", 308.400, 78.200], ["M9", 308.400, 81.400], ["M9", 308.400, 168.600], ["M9", 308.400, 171.800], ["M9", 308.400, 175.000], ["M9", 308.400, 178.200], ["M9", 308.400, 181.400], ["M9", 308.400, 268.600], ["M9", 308.400, 271.800], ["M9", 308.400, 275.000], ["M9", 308.400, 278.200], ["M9", 308.400, 281.400], ["M9", 358.400, 18.600], ["M9", 358.400, 21.800], ["M9", 358.400, 25.000], ["M9", 358.400, 28.200], ["M9", 358.400, 31.400], ["M9", 358.400, 118.600], ["M9", 358.400, 121.800], ["M9", 358.400, 125.000], ["M9", 358.400, 128.200], ["M9", 358.400, 131.400], ["M9", 358.400, 218.600], ["M9", 358.400, 221.800], ["M9", 358.400, 225.000], ["M9", 358.400, 228.200], ["M9", 358.400, 231.400], ["M9", 358.400, 318.600], ["M9", 358.400, 321.800], ["M9", 358.400, 325.000], ["M9", 358.400, 328.200], ["M9", 358.400, 331.400], ["M9", 408.400, 68.600], ["M9", 408.400, 71.800], ["M9", 408.400, 75.000], ["M9", 408.400, 78.200], ["M9", 408.400, 81.400], ["M9", 408.400, 168.600], ["M9", 408.400, 171.800], ["M9", 408.400, 175.000], ["M9", 408.400, 178.200], ["M9", 408.400, 181.400], ["M9", 408.400, 268.600], ["M9", 408.400, 271.800], ["M9", 408.400, 275.000], ["M9", 408.400, 278.200], ["M9", 408.400, 281.400], ["M9", 458.400, 18.600], ["M9", 458.400, 21.800], ["M9", 458.400, 25.000], ["M9", 458.400, 28.200], ["M9", 458.400, 31.400], ["M9", 458.400, 118.600], ["M9", 458.400, 121.800], ["M9", 458.400, 125.000], ["M9", 458.400, 128.200], ["M9", 458.400, 131.400], ["M9", 458.400, 218.600], ["M9", 458.400, 221.800], ["M9", 458.400, 225.000], ["M9", 458.400, 228.200], ["M9", 458.400, 231.400], ["M9", 458.400, 318.600], ["M9", 458.400, 321.800], ["M9", 458.400, 325.000], ["M9", 458.400, 328.200], ["M9", 458.400, 331.400], ["M9", 508.400, 68.600], ["M9", 508.400, 71.800], ["M9", 508.400, 75.000], ["M9", 508.400, 78.200], ["M9", 508.400, 81.400], ["M9", 508.400, 168.600], ["M9", 508.400, 171.800], ["M9", 508.400, 175.000], ["M9", 508.400, 178.200], ["M9", 508.400, 181.400], ["M9", 508.400, 268.600], ["M9", 508.400, 271.800], ["M9", 508.400, 275.000], ["M9", 508.400, 278.200], ["M9", 508.400, 281.400]]
