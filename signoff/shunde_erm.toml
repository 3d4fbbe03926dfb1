include = "signoff/shunde_erm.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/shunde_erm/1_synth.v"
odb = "build/shunde_erm/9_final.odb"
gds = "build/shunde_erm/9_final.gds"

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


# SCAN PORTS IN FUNCTIONAL MODE
# The chains carry no function in func mode, but scan_out still follows the
# last flop of each chain. Their budget here is the project's, since the
# specification gives scan ports a budget only in shift mode.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0
