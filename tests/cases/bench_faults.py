#!/usr/bin/env python3
"""Copy of the RTL with one planted fault, for the bench's own fault cases (make bench-faults and
bench-upset).

The lanes, the lane pointer and the reset synchronizers are not seen at the ports, and the
sign-off rules keep the bench out of the design, so these cases show from the outside that the
bench reaches them: each fault must make the named run fail, or, for a fault that no port can
show, the run must still pass.
"""
import argparse
import pathlib
import sys

LANES = 5

# tds_core.sv: the lane results on their way to the framer.
FRAMER_RESULT = "    .result       (result),\n"


def lane_result(condition):
    """Invert bit 0 of a lane's result (code bit 0 of strip 0) where condition(l) holds."""
    def apply(files):
        core = files["tds_core.sv"]
        if core.count(FRAMER_RESULT) != 1:
            sys.exit("tds_core.sv: the framer's result input is not where this case expects it")
        planted = "".join(f"  assign result_planted[{l}] = result[{l}] ^ (({condition(l)}) ? 108'd1 : 108'd0);\n"
                          for l in range(LANES))
        core = core.replace(FRAMER_RESULT, "    .result       (result_planted),\n")
        anchor = "  link_framer #("
        if core.count(anchor) != 1:
            sys.exit("tds_core.sv: the framer instance is not where this case expects it")
        core = core.replace(anchor, "  logic [N_LANES-1:0][107:0] result_planted;\n" + planted + "\n" + anchor)
        files["tds_core.sv"] = core
    return apply


def replace(name, old, new):
    def apply(files):
        if files[name].count(old) != 1:
            sys.exit(f"{name}: '{old.strip()}' is not where this case expects it")
        files[name] = files[name].replace(old, new)
    return apply


def rx_reset_stages(stages):
    """The rx reset released through a synchronizer of the given length (the design has two)."""
    def apply(files):
        text = files["reset_sync.sv"]
        if stages == 1:
            body = ("      stage_q   <= 1'b1;\n      release_q <= 1'b1;\n")
        else:
            body = ("      stage_q   <= 1'b1;\n      extra_q   <= stage_q;\n      release_q <= extra_q;\n")
        module = text.replace("module reset_sync (", "module reset_sync_planted (")
        module = module.replace("  logic release_q;\n", "  logic release_q;\n  logic extra_q;\n")
        module = module.replace("      stage_q   <= 1'b0;\n      release_q <= 1'b0;\n",
                                "      stage_q   <= 1'b0;\n      extra_q   <= 1'b0;\n      release_q <= 1'b0;\n")
        old_body = "      stage_q   <= 1'b1;\n      release_q <= stage_q;\n"
        if module.count(old_body) != 1:
            sys.exit("reset_sync.sv: the synchronizer is not where this case expects it")
        files["reset_sync.sv"] = text + "\n" + module.replace(old_body, body)
        replace("tds_core.sv", "  reset_sync u_rx_reset_sync (", "  reset_sync_planted u_rx_reset_sync (")(files)
    return apply


def both(*steps):
    def apply(files):
        for step in steps:
            step(files)
    return apply


CASES = {
    # Every lane carries results that reach the links.
    **{f"lane{l}": lane_result(lambda m, l=l: f"{m} == {l}") for l in range(LANES)},
    # Groups start at every lane: only the first result of a group, served by lane l, is wrong.
    **{f"start{l}": lane_result(lambda m, l=l: f"{m} == {l} && result_rank[{m}] == 2'd0") for l in range(LANES)},
    # The framer queues in lane order and forgets the rank.
    "lane_order": replace("link_framer.sv",
                          "            ((result_rank[other] < result_rank[lane]) ||\n"
                          "             ((result_rank[other] == result_rank[lane]) && (other < lane)))) begin\n",
                          "            (other < lane)) begin\n"),
    # The lane pointer never moves (mutant 109 of the a736b7d draw): lanes 0 to 3 serve every group.
    "turn_fixed": replace("request_dispatch.sv",
                          "        turn_next          = (lane == N_LANES - 1) ? '0 : TURN_BITS'(lane + 1);\n",
                          "        turn_next          = turn_q;\n"),
    # rx reset released through one stage (the first stage held at 1) or through three.
    "rx_sync_one": rx_reset_stages(1),
    "rx_sync_three": rx_reset_stages(3),
    # access_pending held at 1 in the write decode (mutant 99): the last write is performed again
    # in every cycle until the next transfer is captured.
    "write_held": replace("apb_config.sv",
                          "  assign access_write = access_pending && capture_write && !access_error;\n",
                          "  assign access_write = 1'b1 && capture_write && !access_error;\n"),
    # The APB side's copy of the core reset without a reset of its own, and the toggle cleared by pclk
    # while that copy shows the core in reset: a stale stage left by a stopped pclk clears the toggle
    # after the core has left reset, and the last transfer is carried out again.
    "toggle_late_clear": both(
        replace("apb_config.sv",
                "    .RESET_VALUE (1'b0)\n  ) u_core_reset_sync (\n    .clk   (pclk),\n    .rst_n (rst_n),\n"
                "    .d     (1'b1),\n",
                "    .RESET_VALUE (1'b1)\n  ) u_core_reset_sync (\n    .clk   (pclk),\n    .rst_n (1'b1),\n"
                "    .d     (rst_n),\n"),
        replace("apb_config.sv",
                "  always_ff @(posedge pclk or negedge rst_n) begin\n    if (!rst_n)\n      request_toggle <= 1'b0;\n",
                "  always_ff @(posedge pclk) begin\n    if (core_down)\n      request_toggle <= 1'b0;\n")),
    # The FIFO's read side held only by its hold register, a cycle after the stop flag leaves its
    # synchronizer: a word whose pointer comes out with an rx reset's stop flag is still popped.
    "read_hold_late": replace("hit_receiver.sv",
                              "  assign read_take        = ~read_block & (read_gray_q != write_gray_seen);\n",
                              "  assign read_take        = ~read_hold_q & (read_gray_q != write_gray_seen);\n"),
    # A store's read enable in every phase (mutant 97).
    "read_every_phase": replace("hit_store.sv",
                                "      read_enable_q  <= (phase == 2'd3) & ~asleep_q & read_allowed;\n",
                                "      read_enable_q  <= ~asleep_q & read_allowed;\n"),
    # The charge parity of a stored hit is never found wrong (mutant 3): only an SRAM upset shows it.
    "charge_parity": replace("window.sv", "(^stored[7:2] != stored[0])", "1'b0"),
    # Only slots whose valid bit is set are checked: a hit whose valid bit an upset cleared is lost
    # without a count.
    "valid_slots_only": replace("window.sv",
                                "assign parity_error[p][s] = (^stored[15:8] != stored[1])",
                                "assign parity_error[p][s] = stored[15] & (^stored[15:8] != stored[1])"),
}

parser = argparse.ArgumentParser()
parser.add_argument("--rtl", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--case", required=True, choices=sorted(CASES))
arguments = parser.parse_args()

files = {source.name: source.read_text() for source in sorted(pathlib.Path(arguments.rtl).glob("*.sv"))}
CASES[arguments.case](files)
out = pathlib.Path(arguments.out)
out.mkdir(parents=True, exist_ok=True)
for name, text in files.items():
    (out / name).write_text(text)
print(f"{out}: {arguments.case}")
