# Erigeron-VRC slice partition: implementation

include = "signoff/vrc_slice.limits.toml"
design = "designs/vrc_slice.json"

[files]
synth = "build/synth/vrc_slice/synth.v"
def = "build/vrc_slice/final.def"
gds = "build/vrc_slice/final.gds"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/vrc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vrc_slice_shift.sdc"]

# Port budgets
# Every slice input is registered at its edge and every output leaves a register, so the
# outside takes 60% of the period on both sides, as derived in the functional constraints.

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.562]
output_ns = [0.0, 0.562]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Memories, with our own models because the shipped regfile model does not match its LEF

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
