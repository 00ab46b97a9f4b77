include = "signoff/hce.limits.toml"
design = "design.json"
name = "hce-spare-use"

[vars]
build = "build/hce"

[files]
odb = "$build/spare_use/spare_use.odb"

# A metal-only change keeps every cell and its place, the pins and the
# outline, and changes wires and vias only.
[frozen]
start = "$build/final.odb"
keep = ["base_layers", "placement", "pins", "outline", "clock_tree"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]
