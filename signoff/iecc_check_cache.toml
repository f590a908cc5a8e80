# Check-cache partition
include = "signoff/iecc_check_cache.limits.toml"
design = "designs/iecc_check_cache.json"

[files]
synth = "build/iecc_check_cache/synth/iecc_check_cache.v"
def = "build/iecc_check_cache/final/iecc_check_cache.def"
gds = "build/iecc_check_cache/final/iecc_check_cache.gds"

# Functional and scan-shift modes share one constraint file
[[mode]]
name = "func"
sdc = ["constraints/iecc_check_cache.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iecc_check_cache.sdc"]

# Port budgets derived from the top's budgets and the floorplan, whose minimums hold in scan
# shift too
[[timing.port]]
name = "bank*"
modes = ["func", "shift"]
input_ns = [0.020, 0.35]
output_ns = [0.051, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "flush_*"
modes = ["func", "shift"]
input_ns = [0.092, 0.5]
output_ns = [0.069, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 15

[[timing.port]]
name = "idle"
modes = ["func", "shift"]
output_ns = [0.069, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 15

[[timing.port]]
name = "err_*"
modes = ["func", "shift"]
output_ns = [0.069, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 15

[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
input_ns = [0.043, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_ns = [0.003, 0.5]
output_ns = [0.022, 0.5]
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
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

# Macros of the other levels, simulated in the top's bench
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"
