# Check directory top level: trial of the metal-only ECO procedure on release 1.2's flow
# (make eco-trial). The top is built from the head's RTL with release 1.1's ECO taken back out,
# the ECO is made on it again, and the result is compared with the synthesis of the head and
# held to its start. Not a sign-off of the release.
include = "signoff/iecc_top.limits.toml"
design = "designs/iecc_top.json"
patience = 3
name = "iecc_top"

[files]
synth = "build/eco/hash_reset/synth/iecc_top.v"
def = "build/iecc_top/final/iecc_top.def"
gds = "build/iecc_top/final/iecc_top.gds"

[frozen]
start = "build/eco/hash_reset/start/iecc_top.def"
keep = ["pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M6", "M7", "M8", "M9"]
reason = "trial of the metal-only ECO procedure on release 1.2's top"

# Block power on the workload run, 25% below release 1.1's 263.0 mW
[[goal]]
figure = "power_mw"
max = 197

# Functional and scan-shift modes share one constraint file
[[mode]]
name = "func"
sdc = ["constraints/iecc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iecc_top.sdc"]

# Hardened partitions, by their own views
[[macro]]
name = "iecc_slice"
lef = "build/iecc_slice/views/iecc_slice.lef"
gds = "build/iecc_slice/final/iecc_slice.gds"
lib = { slow = "build/iecc_slice/views/iecc_slice_slow.lib", fast = "build/iecc_slice/views/iecc_slice_fast.lib", typical = "build/iecc_slice/views/iecc_slice_typical.lib" }

[[macro]]
name = "iecc_check_cache"
lef = "build/iecc_check_cache/views/iecc_check_cache.lef"
gds = "build/iecc_check_cache/final/iecc_check_cache.gds"
lib = { slow = "build/iecc_check_cache/views/iecc_check_cache_slow.lib", fast = "build/iecc_check_cache/views/iecc_check_cache_fast.lib", typical = "build/iecc_check_cache/views/iecc_check_cache_typical.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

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

# The reset pin is asynchronous and enters through the top's synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin of the block, synchronized in the top"
