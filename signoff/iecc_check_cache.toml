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
