# The router evens out the tree it has just built, by its own clock timing alone, before the flow
# builds the skew schedule on it. Without it the tree's root branches ran back and forth across the
# SRAM column, and the skew outside the groups was 0.6 to 1.1 ns.
repair_clock_tree -no_timing
