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
    "_65548_", "_65549_", "_65550_", "_65551_", "_65552_", "_65553_",
    "_65554_", "_65555_", "_65556_", "_65557_", "_65558_", "_65559_",
    "_65560_", "_65561_", "_65562_", "_65563_", "_66119_", "_66122_",
    "_66124_", "_66126_", "_66129_", "_66130_", "_66133_", "_66134_",
    "_66137_", "_66138_", "_66143_", "_66144_", "_66145_", "_66146_",
    "_66147_", "_66148_", "_66149_", "_66150_", "_66151_", "_66152_",
    "_66153_", "_66154_", "_66155_", "_66156_", "_66157_", "_66158_",
    "_66159_", "_66160_", "_66161_", "_66162_", "_66163_", "_66164_",
    "_66165_", "_66166_", "_66167_", "_66168_", "_66169_", "_66170_",
    "_66171_", "_66172_", "_66173_", "_66174_", "_66175_", "_66176_",
    "_66177_", "_66178_", "_66179_", "_66180_", "_66181_", "_66182_",
    "_66183_", "_66184_", "_66185_", "_66186_", "_66187_", "_66188_",
    "_66189_", "_66190_", "_66191_", "_66192_", "_66193_", "_66194_",
    "_66195_", "_66196_", "_66197_", "_66198_", "_66199_", "_66200_",
    "_66201_", "_66202_", "_66203_", "_66204_", "_66205_", "_66206_",
    "_66207_", "_66208_", "_66209_", "_66210_", "_66211_", "_66212_",
    "_66213_", "_66214_", "_66215_", "_66216_", "_66217_", "_66218_",
    "_66219_", "_66220_", "_66221_", "_66222_", "_66223_", "_66224_",
    "_66225_", "_66226_", "_66227_", "_66228_", "_66229_", "_66230_",
    "_66231_", "_66232_", "_66233_", "_66234_", "_66235_", "_66236_",
    "_66237_", "_66238_", "_66239_", "_66240_", "_66241_", "_66242_",
    "_66243_", "_66244_", "_66245_", "_66246_", "_66247_", "_66248_",
    "_66249_", "_66250_", "_66251_", "_66252_", "_66253_", "_66256_",
    "_66257_", "_66258_", "_66259_", "_66260_", "_66261_", "_66262_",
    "_66263_", "_66264_", "_66265_", "_66266_", "_66267_", "_66268_",
    "_66269_", "_66271_", "_66272_", "_66273_", "_66274_", "_66275_",
    "_66276_", "_66277_", "_66278_", "_66279_", "_66280_", "_66281_",
    "_66282_", "_66283_", "_66284_", "_66285_", "_66286_", "_66287_",
    "_66288_", "_66289_", "_66290_", "_66291_", "_66292_", "_66293_",
    "_66294_", "_66295_", "_66296_", "_66297_", "_66298_", "_66299_",
    "_66300_", "_66301_", "_66302_", "_66303_", "_66304_", "_66305_",
    "_66306_", "_66307_", "_66308_", "_66309_", "_66310_", "_66311_",
    "_66312_", "_66313_", "_66314_", "_66315_", "_66316_", "_66317_",
    "_66318_", "_66319_", "_66320_", "_66321_", "_66322_", "_66323_",
    "_66324_", "_66325_", "_66326_", "_66327_", "_66328_", "_66329_",
    "_66330_", "_66331_", "_66332_", "_66333_", "_66334_", "_66335_",
    "_66336_", "_66337_", "_66338_", "_66339_", "_66340_", "_66341_",
    "_66342_", "_66344_", "_66345_", "_66346_", "_66347_", "_66348_",
    "_66349_", "_66350_", "_66351_", "_66352_", "_66353_", "_66354_",
    "_66355_", "_66356_", "_66357_", "_66358_", "_66359_", "_66360_",
    "_66361_", "_66362_", "_66363_", "_70968_", "_70969_", "_70970_",
    "_70971_", "_70972_", "_70973_", "_70974_", "_70975_", "_70976_",
    "_70977_", "_70978_", "_70979_", "_70980_", "_70981_", "_70982_",
    "_70983_", "_71363_", "fanout1057", "fanout1058", "fanout1260", "fanout1261",
    "fanout1267", "fanout1269", "fanout1270", "fanout1271", "fanout1276", "fanout1277",
    "fanout2707", "fanout2712", "fanout2721", "fanout2722", "fanout2723", "fanout2725",
    "fanout2730", "fanout2731", "fanout2736", "fanout2737", "fanout2742", "fanout2743",
    "fanout3093", "fanout3094", "fanout3095", "fanout3116", "fanout3117", "fanout3123",
    "fanout3124", "fanout3128", "fanout3129", "fanout3130", "fanout3151", "load_slew1258",
    "load_slew2735", "wire2748", "wire3131", "u_cfg_xfer.core_edge_hold_reg", "u_cfg_xfer.holding_q[193]_reg", "u_ring_node.edge_hold_q_reg",
]
reason = "release 1.2 is release 1.1's routed layout with the edge-hold change added as a functional ECO, so its ports, pins, outline, placement and clock tree stay as they were"

# ECO size from the plan (build/eco_edge_hold/plan.txt): 393 copied gates and 3 registers, with
# the patch stage's tie cell and 18 buffers for the fanout limit, 415 in all, and 297 cells of the
# old logic removed. The margin of about 5% allows for delay cells and diodes of the repair.
[[goal]]
figure = "cells_added"
max = 436

[[goal]]
figure = "cells_removed"
max = 312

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
