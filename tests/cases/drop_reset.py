#!/usr/bin/env python3
import argparse
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--rtl", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# The link output register loses its reset. Its gate stays closed on idle links, so the link words
# stay unknown after reset.
WITH_RESET = """    always_ff @(posedge link_clk or negedge rst_n) begin
      if (!rst_n) begin
        link_q <= '0;
      end else begin
        link_q <= word_next;
      end
    end
"""
WITHOUT_RESET = """    always_ff @(posedge link_clk) begin
      link_q <= word_next;
    end
"""

out = pathlib.Path(arguments.out)
out.mkdir(parents=True, exist_ok=True)
for source in sorted(pathlib.Path(arguments.rtl).glob("*.sv")):
    text = source.read_text()
    if source.name == "link_framer.sv":
        if text.count(WITH_RESET) != 1:
            sys.exit(f"{source}: the reset of link_q is not where this case expects it")
        text = text.replace(WITH_RESET, WITHOUT_RESET)
    (out / source.name).write_text(text)
print(f"{out}: link_q of link_framer without reset")
