patience = 4

[files]
synth = "build/$level/1_synth.v"
odb = "build/$level/9_final.odb"
gds = "build/$level/9_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { GRADE_LIMITS = "signoff/$level.limits.toml" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { GRADE_LIMITS = "signoff/$level.limits.toml" }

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


# REGISTERS THAT SYNTHESIS MERGES
[[retimed]]
registers = ["u_lane*.l2_operand[8]", "u_remapper.column_u[2][0]", "u_remapper.row_v[2][0]"]
reason = "synthesis merges registers whose next state equals another's: l2_operand[8] with l2_operand[7] in each lane (the operand is bit 7 extended), column_u[2][0] with column_u[0][0] and row_v[2][0] with row_v[0][0] (adding and subtracting one give the same bit 0)"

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

# INPUTS THAT NOTHING READS
[[allow]]
what = "unread_input"
names = ["evt_data[57]", "evt_data[58]", "evt_data[59]", "evt_data[60]", "evt_data[61]", "evt_data[62]", "evt_data[63]"]
reason = "event bits 63:57 are ignored by the event format"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the slave ignores burst and protection, and htrans[1] alone tells a transfer from IDLE and BUSY"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register has a bit in 31:28 (ORIGIN ends at bit 27, a threshold is 16 bits, the rest are narrower)"

# CLOCK DOMAIN CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.first_stage"]
reason = "asynchronous reset pin, asserted and released through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_fab_reset_sync.first_stage"]
reason = "asynchronous reset pin, asserted and released through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.req", "u_bridge.ack", "u_bridge.ready"]
reason = "four-phase request and acknowledge of the bridge, and the core's ready level, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.acc_addr", "u_bridge.acc_write", "u_bridge.acc_wdata"]
reason = "held by the fabric from before the request rises until the acknowledge is seen; the core loads them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.rdata", "u_bridge.resp_error"]
reason = "held by the core from before the acknowledge rises until the request falls; the fabric loads them on the synchronized acknowledge"
