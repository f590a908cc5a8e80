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

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"
