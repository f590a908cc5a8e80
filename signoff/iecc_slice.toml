# Channel slice partition
include = "signoff/iecc_slice.limits.toml"
design = "designs/iecc_slice.json"

[files]
synth = "build/iecc_slice/synth/iecc_slice.v"
def = "build/iecc_slice/final/iecc_slice.def"
gds = "build/iecc_slice/final/iecc_slice.gds"

# Functional and scan-shift modes share one constraint file
[[mode]]
name = "func"
sdc = ["constraints/iecc_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iecc_slice.sdc"]

# Port budgets derived from the top's budgets and the floorplan, whose minimums hold in scan
# shift too
[[timing.port]]
name = "noc_*"
modes = ["func", "shift"]
input_ns = [0.000, 0.68]
output_ns = [0.013, 0.68]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 25

[[timing.port]]
name = "mc_*"
modes = ["func", "shift"]
input_ns = [-0.022, 0.46]
output_ns = [-0.023, 0.46]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "xbar_*"
modes = ["func", "shift"]
input_ns = [0.022, 0.35]
output_ns = [0.017, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cfg_*"
modes = ["func", "shift"]
input_ns = [0.012, 0.5]
output_ns = [-0.003, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 15

[[timing.port]]
name = "map_*"
modes = ["func", "shift"]
input_ns = [0.012, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "err_*"
modes = ["func", "shift"]
output_ns = [-0.003, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 15

[[timing.port]]
name = "idle"
modes = ["func", "shift"]
output_ns = [-0.003, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 15

[[timing.port]]
name = "slice_id*"
modes = ["func", "shift"]
input_ns = [0.012, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
input_ns = [0.021, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_ns = [0.000, 0.5]
output_ns = [0.004, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.2]
output_ns = [0.0, 5.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# Macros of the other levels, simulated in the top's bench
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# Field bit 25 carries the half of a request to a bank, and no message from a bank uses it
[[allow]]
what = "unread_input"
names = ["xbar_in_flit[153]"]
reason = "field bit 25 of the flit format is the half bit of requests to the banks, and no message from a bank to a slice uses it"
