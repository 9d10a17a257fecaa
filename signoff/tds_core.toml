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
workload = "test=workload,seed=1"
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

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan latches: a lockup latch where a chain crosses a clock domain, enters a skew group or steps to a later clock, and a latch at each chain head that holds the bit from scan_in until the head flop's edge"

[[allow]]
what = "unread_input"
names = ["apb_wdata[12]", "apb_wdata[13]", "apb_wdata[14]", "apb_wdata[17]", "apb_wdata[18]", "apb_wdata[19]", "apb_wdata[20]", "apb_wdata[21]", "apb_wdata[22]", "apb_wdata[23]", "apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "write-data bits that fall in no register field are ignored, as the register map states"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n", "presetn"]
modes = ["func"]
reason = "each reset pin is released through its own two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["u_core_reset_sync.release_q"]
to = ["u_config.request_toggle"]
modes = ["func"]
reason = "the core reset clears the APB request toggle at once, with the acknowledge, so that no clear reaches the toggle after the core has left reset; the toggle's input is 0 when the reset is released, because no transfer starts until the two-flop synchronizer of the core reset in pclk shows the core up"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.release_q"]
modes = ["func"]
reason = "the core reset level reaches the FIFO handshakes and the APB side only through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["g_port[*].u_rx.write_gray_q", "g_port[*].u_rx.read_gray_q", "g_port[*].u_rx.drop_gray_q"]
reason = "Gray-coded FIFO pointers and FIFO drop count, one bit changing per clock"

[[crossing]]
scheme = "synchroniser"
from = ["g_port[*].u_rx.write_stop_q", "g_port[*].u_rx.read_stop_q", "g_port[*].u_rx.write_hold_q", "g_port[*].u_rx.read_hold_q", "g_port[*].u_rx.write_cleared_q", "g_port[*].u_rx.read_cleared_q"]
reason = "level flags of the FIFO reset handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.request_toggle", "u_config.acknowledge"]
reason = "APB request and acknowledge toggles"

[[crossing]]
scheme = "qualified"
from = ["g_port[*].u_rx.g_entry[*].word_q"]
to = ["g_port[*].u_rx.pop_word_q"]
reason = "FIFO words, read only at entries that the synchronized write pointer has passed"

[[crossing]]
scheme = "qualified"
from = ["u_config.request_write", "u_config.request_addr", "u_config.request_data"]
to = ["u_config.capture_write", "u_config.capture_addr", "u_config.capture_data"]
reason = "APB payload held stable from the toggle until the acknowledge, captured when the synchronized toggle moves"

[[crossing]]
scheme = "qualified"
from = ["u_config.response_error", "u_config.response_rdata"]
to = ["u_config.apb_slverr", "u_config.apb_rdata"]
reason = "APB response held stable with the acknowledge, taken when the synchronized acknowledge matches"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["func"]
reason = "scan_out carries no defined value in functional operation; a chain that ends in rx_clk or pclk reaches it there, and in scan shift every chain runs on scan_clk"
