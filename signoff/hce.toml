include = "signoff/hce.limits.toml"
design = "design.json"

[files]
synth = "build/hce/synth.v"
odb = "build/hce/final.odb"
gds = "build/hce/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/hce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hce_shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"
