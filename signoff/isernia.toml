include = "signoff/isernia.limits.toml"
design = "design.json"

[files]
synth = "build/synth/isernia.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

[platform]
lef = ["build/kit/asap7_tech_m7.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef"]

# the seven-layer stack has its own extraction rules, written by the stack script
[[corner]]
name = "SS"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/kit/rcx_patterns.rules"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

[[mode]]
name = "func"
sdc = ["constraints/isernia_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/isernia_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]
