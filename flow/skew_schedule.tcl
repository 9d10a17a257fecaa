# PLANNED SKEW SCHEDULE
# Ideal clocks do not see the skew that the tree will build, so placement timing models the planned
# offsets on the clock pins of each group. The tree builder ignores these, so after the tree the
# offsets are to be built with delay buffers on the group leaves.

# SRAM_CLK: the SRAMs are clocked 0.55 ns early, so read data leaves sooner. Their inputs have
# several ns of setup to spare.
set_clock_latency -0.55 [get_pins -quiet {*u_macro/A_CLK *u_macro/B_CLK}]

# WIN_CAPTURE: the read capture flops are clocked 0.25 ns late, to leave room after the 5.3 ns access.
set_clock_latency 0.25 [get_pins -quiet -hierarchical {*u_store.capture_q*/CLK}]
