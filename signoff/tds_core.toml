include = "signoff/tds_core.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/tds_core/1_synth.v"
def = "build/tds_core/6_final.def"
gds = "build/tds_core/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, so the RTL ties scan_out low and leaves scan_in unread"

[decks]
extra_rules = false

[power]
mode = "func"
workload = "test=workload"
from_ns = "full_start_ns"
to_ns = "full_end_ns"

[[timing.port]]
name = "hit*"
modes = ["scan_shift"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = "req_*"
modes = ["scan_shift"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = "apb_*"
modes = ["scan_shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "link*"
modes = ["scan_shift"]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "*rst_n"
modes = ["scan_shift"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = "presetn"
modes = ["scan_shift"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20
