include = "signoff/chert_ct_133.limits.toml"
design = "grade_133/design.json"
# a flat block of about 55,000 cells: four times the tools' default time-outs
patience = 4

[files]
synth = "build/grade_133/flow/synth.v"
odb = "build/grade_133/flow/final.odb"
gds = "build/grade_133/flow/final.gds"

# the views that a chip takes and the checksums of the final netlist, DEF and GDS, committed
# from a build of this commit (views/README.rst)
[[rebuilt]]
committed = "views/chert_ct_133/*.lef"
built = "build/views/chert_ct_133/*.lef"

[[rebuilt]]
committed = "views/chert_ct_133/*.lib"
built = "build/views/chert_ct_133/*.lib"

[[rebuilt]]
committed = "views/chert_ct_133/final.sha256"
built = "build/views/chert_ct_133/final.sha256"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["grade_133/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["grade_133/sdc/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan replacement and stitching are done after floorplanning, and the RTL declares the scan ports with the outputs driven low"

# crossings between clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_xfer.request_q_reg", "u_cfg_xfer.acknowledge_q_reg", "u_sts_xfer.request_q_reg", "u_sts_xfer.state_q[2]_reg"]
reason = "request and acknowledge of the configuration and status handshakes, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_xfer.holding_q[*]_reg"]
reason = "configuration holding register, bit 193 (EDGE_HOLD) included, still from the offer to the end of the handshake and loaded by the core on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_sts_xfer.held_kind_q[*]_reg", "u_sts_xfer.held_addr_q[*]_reg", "u_sts_xfer.held_command_q[*]_reg"]
reason = "status request held in the ring domain until acknowledged, taken by the core on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_sts_xfer.result_data_q[*]_reg", "u_sts_xfer.result_refused_q_reg"]
reason = "status result held in the core domain until acknowledged, taken by the ring node on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_core_in_ring.stage1_q_reg", "u_rst_core_in_ring.stage2_q_reg"]
modes = ["func"]
reason = "core reset asserted asynchronously in the ring domain and released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_rst_ring_in_core.stage1_q_reg", "u_rst_ring_in_core.stage2_q_reg"]
modes = ["func"]
reason = "ring reset asserted asynchronously in the core domain and released through its two-stage synchronizer"
