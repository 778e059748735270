include = "signoff/toubkal_hdr.limits.toml"
design = "design.json"

[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
def = "$flow/6_final.def"
gds = "$flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
committed = "doc/pins_a.csv"
built = "build/handoff/a/toubkal_hdr_pins.csv"
