include = ["signoff/toubkal_hdr_revb.limits.toml", "signoff/toubkal_hdr.limits.toml"]
name = "toubkal_hdr_revb"
design = "design.json"

[vars]
flow = "build/flow"
revision = "build/revb"

# the netlist of synthesis is the base's, since the RTL is the same
[files]
synth = "$flow/1_synth.v"
def = "$revision/6_final.def"
gds = "$revision/6_final.gds"

[frozen]
start = "$flow/6_final.def"
keep = ["logic", "outline", "clock_tree", "pins", "pin_order"]
except = ["desc_data*", "desc_valid", "desc_ready"]
reason = "the descriptor pins move from the east edge to the north edge in revision b, which is the change itself"

[[mode]]
name = "func"
sdc = ["constraints/revb/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/revb/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[allow]]
what = "constant_output"
names = ["m_axis_tuser[12]", "m_axis_tuser[13]", "m_axis_tuser[14]", "m_axis_tuser[15]"]
reason = "the specification's output stream fixes bits 15:12 of m_axis_tuser at zero"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset pin is asynchronous to its clock and enters only its domain's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_request.request", "u_cfg_core.response_ack"]
reason = "the register port's request and acknowledge each enter the other clock through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_request.request_write", "u_cfg_request.request_addr", "u_cfg_request.request_wdata", "u_cfg_core.response_error", "u_cfg_core.response_rdata"]
reason = "held while the request or the acknowledge is up, and loaded only once the synchronized handshake arrives"

[[rebuilt]]
committed = "doc/pins_b.csv"
built = "build/handoff/b/toubkal_hdr_pins.csv"
