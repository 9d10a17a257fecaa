P3: balanced scan chains
========================

The own floorplan check failed the chain lengths at P2: chains were balanced
inside each clock domain, 13 of 869 flops on clk_core, 2 of 622 on rx_clk and
one of 79 on pclk. Commit 9a42d9b lays the domains end to end and cuts 16
chains of 788 or 789 flops, each crossing at most once through a lockup latch.

Run P3 placed that commit and lost 2.25 ns on one path:

::

    Startpoint: scan_lockup_cross_64679 (negative level-sensitive latch clocked by pclk)
    Endpoint: g_port[1].u_rx.g_entry[4].word_q[9]$_DFF_P_ (clocked by rx_clk)
    g_port[1].u_rx.g_entry[4].word_q[9]$_DFF_P_/SCD   5986.98  5989.23  -2.25 (VIOLATED)

The scan data pin keeps its setup check with scan_en held low, so the link
between the pclk and rx_clk chains was timed between unrelated clocks. The link
carries data only in scan shift, where scan_clk drives both ends. Commit
c1157fa bounds it in the functional constraints like any crossing
(set_max_delay 6.0 with the hold check removed) and reads the constraints
again after stitching, because the latches exist only then.
