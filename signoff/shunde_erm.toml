include = "signoff/shunde_erm.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/shunde_erm/1_synth.v"
odb = "build/shunde_erm/6_final.odb"
gds = "build/shunde_erm/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["model/macros/fakeregfile_64x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; scan_out is tied low in the RTL"

