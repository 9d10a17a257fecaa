R2 and R3: timing and the clock tree closed in the flow
=======================================================

Run R2 (commit 40dd09e) adds local registered copies at the ends of the long
broadcasts: the thresholds in each lane, and the phase, store pointer and
latency in each store and aligner, loaded from the timer's next values. With
the same flow as R1, setup after extraction went from −0.69 ns to +0.03 ns and
hold from −0.08 ns to +0.02 ns. A partial sign-off run on R2 (slack, clocks,
electrical, power and IR) passed power and IR drop, and still failed:

::

    FAIL  slack  setup/func/slow_1p08V_125C: -0.31983 ns, g_port[4].u_store.capture_q[62]
                 to u_window.g_port[4].hits_q[48]; 8 of 27229 endpoints miss
                 hold/scan_shift/slow_1p08V_125C: -2.5583 ns, u_config.request_toggle to
                 u_config.u_request_sync.stage_q; 238 endpoints miss
    FAIL  clocks port_skew/scan_shift/slow_1p08V_125C/scan_clk: 2.892 ns (at most 0.6)
    FAIL  electrical  slew/func/slow_1p08V_125C: 28 pins over, worst
                 g_port[2].u_store.u_sram_hi.u_macro/A_ADDR[3] 1.764 ns (at most 0.5952);
                 port_buffers: 90 ports meet logic with no buffer

Run R3 (commit 6154663) takes four flow changes:

* The wire RC of the platform had about six times the extracted resistance
  and too little capacitance, so repair met paths on global routes that failed
  once extracted. Per-layer values fitted on 53,398 routed nets are used from
  the tree onward.
* The tree builder's skew is bounded, capture gates move up the tree by their
  latest register, and a scripted ECO on the routed and extracted database
  buffers the few early clock leaves and repairs slew, load and hold,
  rerouting only the nets it touches (863 nets in about 20 s).
* In scan shift the pclk and rx_clk registers ran up to 3.4 ns before the
  clk_core registers. Delay cells on the scan_clk branches into those two
  muxes now bring them to the clk_core mean (2 cells for rx_clk, 3 for pclk).
* Every switching port gets a buffer at its pin.

=====================================  ===========  ================  =========
figure (slow corner, extracted)        R1           R3                limit
=====================================  ===========  ================  =========
setup WNS                              −0.69 ns     +0.37 ns          0
hold WNS, slow and fast                −0.08 ns     +0.15, +0.05 ns   0
clk_core skew outside the groups       0.787 ns     0.521 ns          0.6 ns
latest clock sink                      3.530 ns     2.802 ns          3.0 ns
SRAM_CLK against −0.40 ns              −0.378 ns    −0.364 ns         ±0.1 ns
WIN_CAPTURE against +0.40 ns           +0.521 ns    +0.372 ns         ±0.1 ns
hold cells, share of cell area         1.57%        0.98%             2%
router violations                      0            0                 0
cell area µm²                          1,655,509    1,677,059
=====================================  ===========  ================  =========

The R1 column is the flow's own report for R1's database. The flow builds R3
from a clean checkout to GDS in about eight minutes at 8 threads. The whole
sign-off run of R3 is recorded in runs/signoff.csv and in the README.
