include = "signoff/chert_ct.limits.toml"
design = "eco/edge_hold/design.json"
# a flat block of 55,000 cells: four times the tools' default time-outs
patience = 4

[files]
synth = "build/eco_edge_hold/synth.v"
odb = "build/eco_edge_hold/flow/final.odb"
gds = "build/eco_edge_hold/flow/final.gds"

# the views that a chip takes and the checksums of the final netlist, DEF and GDS, committed
# from a build of this commit (views/README.rst)
[[rebuilt]]
committed = "views/chert_ct_edge_hold/*.lef"
built = "build/views/chert_ct_edge_hold/*.lef"

[[rebuilt]]
committed = "views/chert_ct_edge_hold/*.lib"
built = "build/views/chert_ct_edge_hold/*.lib"

[[rebuilt]]
committed = "views/chert_ct_edge_hold/final.sha256"
built = "build/views/chert_ct_edge_hold/final.sha256"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan replacement and stitching are done after floorplanning, and the RTL declares the scan ports with the outputs driven low"

# the functional ECO on the routed layout of release 1.1
[frozen]
start = "build/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# the old logic of the changed pins, which the patch stage removes, and the three new flip-flops,
# which join the clock tree as sinks. Written by eco/edge_hold/scripts/frozen_except.py from the
# patch stage's list of cells (build/eco_edge_hold/flow/eco_cells.txt).
except = [
    "_65391_", "_65392_", "_65393_", "_65394_", "_65395_", "_65396_",
    "_65397_", "_65398_", "_65399_", "_65400_", "_65967_", "_65968_",
    "_65971_", "_65974_", "_65977_", "_65978_", "_65980_", "_65981_",
    "_65982_", "_65983_", "_65984_", "_65985_", "_65987_", "_65988_",
    "_65989_", "_65993_", "_65994_", "_65995_", "_65996_", "_65997_",
    "_65999_", "_66000_", "_66001_", "_66002_", "_66006_", "_66007_",
    "_66008_", "_66009_", "_66010_", "_66011_", "_66012_", "_66013_",
    "_66014_", "_66015_", "_66016_", "_66017_", "_66018_", "_66019_",
    "_66020_", "_66021_", "_66022_", "_66023_", "_66024_", "_66025_",
    "_66026_", "_66027_", "_66028_", "_66029_", "_66030_", "_66031_",
    "_66032_", "_66033_", "_66034_", "_66035_", "_66036_", "_66037_",
    "_66038_", "_66039_", "_66040_", "_66041_", "_66042_", "_66043_",
    "_66044_", "_66045_", "_66046_", "_66047_", "_66048_", "_66049_",
    "_66050_", "_66051_", "_66052_", "_66053_", "_66054_", "_66055_",
    "_66056_", "_66057_", "_66058_", "_66059_", "_66060_", "_66061_",
    "_66062_", "_66063_", "_66064_", "_66065_", "_66066_", "_66067_",
    "_66068_", "_66069_", "_66070_", "_66071_", "_66072_", "_66073_",
    "_66074_", "_66075_", "_66076_", "_66077_", "_66078_", "_66079_",
    "_66080_", "_66081_", "_66082_", "_66083_", "_66084_", "_66085_",
    "_66086_", "_66087_", "_66088_", "_66089_", "_66090_", "_66091_",
    "_66092_", "_66093_", "_66094_", "_66095_", "_66096_", "_66097_",
    "_66098_", "_66099_", "_66100_", "_66101_", "_66102_", "_66103_",
    "_66104_", "_66105_", "_66106_", "_66107_", "_66108_", "_66109_",
    "_66110_", "_66111_", "_66112_", "_66113_", "_66114_", "_66115_",
    "_66116_", "_66117_", "_66118_", "_66119_", "_66120_", "_66121_",
    "_66122_", "_66123_", "_66124_", "_66125_", "_66126_", "_66127_",
    "_66128_", "_66129_", "_66130_", "_66131_", "_66132_", "_66133_",
    "_66134_", "_66135_", "_66136_", "_66137_", "_66138_", "_66139_",
    "_66140_", "_66141_", "_66142_", "_66143_", "_66144_", "_66145_",
    "_66146_", "_66147_", "_66148_", "_66149_", "_66150_", "_66151_",
    "_66152_", "_66153_", "_66154_", "_66155_", "_66156_", "_66157_",
    "_66158_", "_66159_", "_66160_", "_66161_", "_66162_", "_66163_",
    "_66164_", "_66165_", "_66166_", "_66167_", "_66168_", "_66169_",
    "_66170_", "_66171_", "_66172_", "_66173_", "_66174_", "_66175_",
    "_66176_", "_66177_", "_66178_", "_66179_", "_66180_", "_66181_",
    "_66182_", "_66183_", "_66184_", "_66185_", "_66187_", "_66188_",
    "_66189_", "_66190_", "_66191_", "_66192_", "_66193_", "_66194_",
    "_66195_", "_66196_", "_66197_", "_66198_", "_66199_", "_66200_",
    "_66201_", "_66202_", "_66203_", "_66204_", "_66205_", "_66206_",
    "_70767_", "_70768_", "_70769_", "_70770_", "_70771_", "_70772_",
    "_70773_", "_70774_", "_70775_", "_70776_", "_70777_", "_70778_",
    "_70779_", "_70780_", "_70781_", "_70782_", "_71155_", "fanout1039",
    "fanout1040", "fanout1259", "fanout1260", "fanout1265", "fanout1268", "fanout1270",
    "fanout1271", "fanout1277", "fanout1278", "fanout2755", "fanout2761", "fanout2762",
    "fanout2767", "fanout2768", "fanout2773", "fanout2774", "fanout2782", "fanout2783",
    "fanout2786", "fanout3135", "fanout3136", "fanout3162", "fanout3163", "fanout3170",
    "fanout3171", "fanout3177", "fanout3178", "fanout3179", "fanout3196", "wire2781",
    "wire3138", "wire3176", "u_cfg_xfer.core_edge_hold_reg", "u_cfg_xfer.holding_q[193]_reg", "u_ring_node.edge_hold_q_reg",
]
reason = "release 1.2 is release 1.1's routed layout with the edge-hold change added as a functional ECO, so its ports, pins, outline, placement and clock tree stay as they were"

# ECO size from the plan (build/eco_edge_hold/plan.txt): 393 copied gates and 3 registers, with
# the patch stage's tie cell and 15 buffers for the fanout limit, 412 in all, and 284 cells of the
# old logic removed. The margin of about 5% allows for delay cells and diodes of the repair.
[[goal]]
figure = "cells_added"
max = 432

[[goal]]
figure = "cells_removed"
max = 290

# no start cell moves
[[goal]]
figure = "cells_moved"
max = 0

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
