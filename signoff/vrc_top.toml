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
sources.VDD = [["M9", 13.700, 18.900], ["M9", 13.700, 21.950], ["M9", 13.700, 25.000], ["M9", 13.700, 28.050], ["M9", 13.700, 31.100], ["M9", 13.700, 118.900], ["M9", 13.700, 121.950], ["M9", 13.700, 125.000], ["M9", 13.700, 128.050], ["M9", 13.700, 131.100], ["M9", 13.700, 218.900], ["M9", 13.700, 221.950], ["M9", 13.700, 225.000], ["M9", 13.700, 228.050], ["M9", 13.700, 231.100], ["M9", 13.700, 318.900], ["M9", 13.700, 321.950], ["M9", 13.700, 325.000], ["M9", 13.700, 328.050], ["M9", 13.700, 331.100], ["M9", 63.700, 68.900], ["M9", 63.700, 71.950], ["M9", 63.700, 75.000], ["M9", 63.700, 78.050], ["M9", 63.700, 81.100], ["M9", 63.700, 168.900], ["M9", 63.700, 171.950], ["M9", 63.700, 175.000], ["M9", 63.700, 178.050], ["M9", 63.700, 181.100], ["M9", 63.700, 268.900], ["M9", 63.700, 271.950], ["M9", 63.700, 275.000], ["M9", 63.700, 278.050], ["M9", 63.700, 281.100], ["M9", 113.700, 18.900], ["M9", 113.700, 21.950], ["M9", 113.700, 25.000], ["M9", 113.700, 28.050], ["M9", 113.700, 31.100], ["M9", 113.700, 118.900], ["M9", 113.700, 121.950], ["M9", 113.700, 125.000], ["M9", 113.700, 128.050], ["M9", 113.700, 131.100], ["M9", 113.700, 218.900], ["M9", 113.700, 221.950], ["M9", 113.700, 225.000], ["M9", 113.700, 228.050], ["M9", 113.700, 231.100], ["M9", 113.700, 318.900], ["M9", 113.700, 321.950], ["M9", 113.700, 325.000], ["M9", 113.700, 328.050], ["M9", 113.700, 331.100], ["M9", 163.700, 68.900], ["M9", 163.700, 71.950], ["M9", 163.700, 75.000], ["M9", 163.700, 78.050], ["M9", 163.700, 81.100], ["M9", 163.700, 168.900], ["M9", 163.700, 171.950], ["M9", 163.700, 175.000], ["M9", 163.700, 178.050], ["M9", 163.700, 181.100], ["M9", 163.700, 268.900], ["M9", 163.700, 271.950], ["M9", 163.700, 275.000], ["M9", 163.700, 278.050], ["M9", 163.700, 281.100], ["M9", 213.700, 18.900], ["M9", 213.700, 21.950], ["M9", 213.700, 25.000], ["M9", 213.700, 28.050], ["M9", 213.700, 31.100], ["M9", 213.700, 118.900], ["M9", 213.700, 121.950], ["M9", 213.700, 125.000], ["M9", 213.700, 128.050], ["M9", 213.700, 131.100], ["M9", 213.700, 218.900], ["M9", 213.700, 221.950], ["M9", 213.700, 225.000], ["M9", 213.700, 228.050], ["M9", 213.700, 231.100], ["M9", 213.700, 318.900], ["M9", 213.700, 321.950], ["M9", 213.700, 325.000], ["M9", 213.700, 328.050], ["M9", 213.700, 331.100], ["M9", 263.700, 68.900], ["M9", 263.700, 71.950], ["M9", 263.700, 75.000], ["M9", 263.700, 78.050], ["M9", 263.700, 81.100], ["M9", 263.700, 168.900], ["M9", 263.700, 171.950], ["M9", 263.700, 175.000], ["M9", 263.700, 178.050], ["M9", 263.700, 181.100], ["M9", 263.700, 268.900], ["M9", 263.700, 271.950], ["M9", 263.700, 275.000], ["M9", 263.700, 278.050], ["M9", 263.700, 281.100], ["M9", 313.700, 18.900], ["M9", 313.700, 21.950], ["M9", 313.700, 25.000], ["M9", 313.700, 28.050], ["M9", 313.700, 31.100], ["M9", 313.700, 118.900], ["M9", 313.700, 121.950], ["M9", 313.700, 125.000], ["M9", 313.700, 128.050], ["M9", 313.700, 131.100], ["M9", 313.700, 218.900], ["M9", 313.700, 221.950], ["M9", 313.700, 225.000], ["M9", 313.700, 228.050], ["M9", 313.700, 231.100], ["M9", 313.700, 318.900], ["M9", 313.700, 321.950], ["M9", 313.700, 325.000], ["M9", 313.700, 328.050], ["M9", 313.700, 331.100], ["M9", 363.700, 68.900], ["M9", 363.700, 71.950], ["M9", 363.700, 75.000], ["M9", 363.700, 78.050], ["M9", 363.700, 81.100], ["M9", 363.700, 168.900], ["M9", 363.700, 171.950], ["M9", 363.700, 175.000], ["M9", 363.700, 178.050], ["M9", 363.700, 181.100], ["M9", 363.700, 268.900], ["M9", 363.700, 271.950], ["M9", 363.700, 275.000], ["M9", 363.700, 278.050], ["M9", 363.700, 281.100], ["M9", 413.700, 18.900], ["M9", 413.700, 21.950], ["M9", 413.700, 25.000], ["M9", 413.700, 28.050], ["M9", 413.700, 31.100], ["M9", 413.700, 118.900], ["M9", 413.700, 121.950], ["M9", 413.700, 125.000], ["M9", 413.700, 128.050], ["M9", 413.700, 131.100], ["M9", 413.700, 218.900], ["M9", 413.700, 221.950], ["M9", 413.700, 225.000], ["M9", 413.700, 228.050], ["M9", 413.700, 231.100], ["M9", 413.700, 318.900], ["M9", 413.700, 321.950], ["M9", 413.700, 325.000], ["M9", 413.700, 328.050], ["M9", 413.700, 331.100], ["M9", 463.700, 68.900], ["M9", 463.700, 71.950], ["M9", 463.700, 75.000], ["M9", 463.700, 78.050], ["M9", 463.700, 81.100], ["M9", 463.700, 168.900], ["M9", 463.700, 171.950], ["M9", 463.700, 175.000], ["M9", 463.700, 178.050], ["M9", 463.700, 181.100], ["M9", 463.700, 268.900], ["M9", 463.700, 271.950], ["M9", 463.700, 275.000], ["M9", 463.700, 278.050], ["M9", 463.700, 281.100], ["M9", 513.700, 18.900], ["M9", 513.700, 21.950], ["M9", 513.700, 25.000], ["M9", 513.700, 28.050], ["M9", 513.700, 31.100], ["M9", 513.700, 118.900], ["M9", 513.700, 121.950], ["M9", 513.700, 125.000], ["M9", 513.700, 128.050], ["M9", 513.700, 131.100], ["M9", 513.700, 218.900], ["M9", 513.700, 221.950], ["M9", 513.700, 225.000], ["M9", 513.700, 228.050], ["M9", 513.700, 231.100], ["M9", 513.700, 318.900], ["M9", 513.700, 321.950], ["M9", 513.700, 325.000], ["M9", 513.700, 328.050], ["M9", 513.700, 331.100]]
sources.VSS = [["M9", 8.400, 68.900], ["M9", 8.400, 71.950], ["M9", 8.400, 75.000], ["M9", 8.400, 78.050], ["M9", 8.400, 81.100], ["M9", 8.400, 168.900], ["M9", 8.400, 171.950], ["M9", 8.400, 175.000], ["M9", 8.400, 178.050], ["M9", 8.400, 181.100], ["M9", 8.400, 268.900], ["M9", 8.400, 271.950], ["M9", 8.400, 275.000], ["M9", 8.400, 278.050], ["M9", 8.400, 281.100], ["M9", 58.400, 18.900], ["M9", 58.400, 21.950], ["M9", 58.400, 25.000], ["M9", 58.400, 28.050], ["M9", 58.400, 31.100], ["M9", 58.400, 118.900], ["M9", 58.400, 121.950], ["M9", 58.400, 125.000], ["M9", 58.400, 128.050], ["M9", 58.400, 131.100], ["M9", 58.400, 218.900], ["M9", 58.400, 221.950], ["M9", 58.400, 225.000], ["M9", 58.400, 228.050], ["M9", 58.400, 231.100], ["M9", 58.400, 318.900], ["M9", 58.400, 321.950], ["M9", 58.400, 325.000], ["M9", 58.400, 328.050], ["M9", 58.400, 331.100], ["M9", 108.400, 68.900], ["M9", 108.400, 71.950], ["M9", 108.400, 75.000], ["M9", 108.400, 78.050], ["M9", 108.400, 81.100], ["M9", 108.400, 168.900], ["M9", 108.400, 171.950], ["M9", 108.400, 175.000], ["M9", 108.400, 178.050], ["M9", 108.400, 181.100], ["M9", 108.400, 268.900], ["M9", 108.400, 271.950], ["M9", 108.400, 275.000], ["M9", 108.400, 278.050], ["M9", 108.400, 281.100], ["M9", 158.400, 18.900], ["M9", 158.400, 21.950], ["M9", 158.400, 25.000], ["M9", 158.400, 28.050], ["M9", 158.400, 31.100], ["M9", 158.400, 118.900], ["M9", 158.400, 121.950], ["M9", 158.400, 125.000], ["M9", 158.400, 128.050], ["M9", 158.400, 131.100], ["M9", 158.400, 218.900], ["M9", 158.400, 221.950], ["M9", 158.400, 225.000], ["M9", 158.400, 228.050], ["M9", 158.400, 231.100], ["M9", 158.400, 318.900], ["M9", 158.400, 321.950], ["M9", 158.400, 325.000], ["M9", 158.400, 328.050], ["M9", 158.400, 331.100], ["M9", 208.400, 68.900], ["M9", 208.400, 71.950], ["M9", 208.400, 75.000], ["M9", 208.400, 78.050], ["M9", 208.400, 81.100], ["M9", 208.400, 168.900], ["M9", 208.400, 171.950], ["M9", 208.400, 175.000], ["M9", 208.400, 178.050], ["M9", 208.400, 181.100], ["M9", 208.400, 268.900], ["M9", 208.400, 271.950], ["M9", 208.400, 275.000], ["M9", 208.400, 278.050], ["M9", 208.400, 281.100], ["M9", 258.400, 18.900], ["M9", 258.400, 21.950], ["M9", 258.400, 25.000], ["M9", 258.400, 28.050], ["M9", 258.400, 31.100], ["M9", 258.400, 118.900], ["M9", 258.400, 121.950], ["M9", 258.400, 125.000], ["M9", 258.400, 128.050], ["M9", 258.400, 131.100], ["M9", 258.400, 218.900], ["M9", 258.400, 221.950], ["M9", 258.400, 225.000], ["M9", 258.400, 228.050], ["M9", 258.400, 231.100], ["M9", 308.400, 68.900], ["M9", 308.400, 71.950], ["M9", 308.400, 75.000], ["M9", 308.400, 78.050], ["M9", 308.400, 81.100], ["M9", 308.400, 168.900], ["M9", 308.400, 171.950], ["M9", 308.400, 175.000], ["M9", 308.400, 178.050], ["M9", 308.400, 181.100], ["M9", 308.400, 268.900], ["M9", 308.400, 271.950], ["M9", 308.400, 275.000], ["M9", 308.400, 278.050], ["M9", 308.400, 281.100], ["M9", 358.400, 18.900], ["M9", 358.400, 21.950], ["M9", 358.400, 25.000], ["M9", 358.400, 28.050], ["M9", 358.400, 31.100], ["M9", 358.400, 118.900], ["M9", 358.400, 121.950], ["M9", 358.400, 125.000], ["M9", 358.400, 128.050], ["M9", 358.400, 131.100], ["M9", 358.400, 218.900], ["M9", 358.400, 221.950], ["M9", 358.400, 225.000], ["M9", 358.400, 228.050], ["M9", 358.400, 231.100], ["M9", 358.400, 318.900], ["M9", 358.400, 321.950], ["M9", 358.400, 325.000], ["M9", 358.400, 328.050], ["M9", 358.400, 331.100], ["M9", 408.400, 68.900], ["M9", 408.400, 71.950], ["M9", 408.400, 75.000], ["M9", 408.400, 78.050], ["M9", 408.400, 81.100], ["M9", 408.400, 168.900], ["M9", 408.400, 171.950], ["M9", 408.400, 175.000], ["M9", 408.400, 178.050], ["M9", 408.400, 181.100], ["M9", 408.400, 268.900], ["M9", 408.400, 271.950], ["M9", 408.400, 275.000], ["M9", 408.400, 278.050], ["M9", 408.400, 281.100], ["M9", 458.400, 18.900], ["M9", 458.400, 21.950], ["M9", 458.400, 25.000], ["M9", 458.400, 28.050], ["M9", 458.400, 31.100], ["M9", 458.400, 118.900], ["M9", 458.400, 121.950], ["M9", 458.400, 125.000], ["M9", 458.400, 128.050], ["M9", 458.400, 131.100], ["M9", 458.400, 218.900], ["M9", 458.400, 221.950], ["M9", 458.400, 225.000], ["M9", 458.400, 228.050], ["M9", 458.400, 231.100], ["M9", 458.400, 318.900], ["M9", 458.400, 321.950], ["M9", 458.400, 325.000], ["M9", 458.400, 328.050], ["M9", 458.400, 331.100], ["M9", 508.400, 68.900], ["M9", 508.400, 71.950], ["M9", 508.400, 75.000], ["M9", 508.400, 78.050], ["M9", 508.400, 81.100], ["M9", 508.400, 168.900], ["M9", 508.400, 171.950], ["M9", 508.400, 175.000], ["M9", 508.400, 178.050], ["M9", 508.400, 181.100], ["M9", 508.400, 268.900], ["M9", 508.400, 271.950], ["M9", 508.400, 275.000], ["M9", 508.400, 278.050], ["M9", 508.400, 281.100]]
