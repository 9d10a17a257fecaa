P2: first full-size placement
=============================

Run P2 placed commit b9f3fbd, the first with every unit, at the slow corner
with scan flops, clock gates, 5% derates, 0.19 ns uncertainty and the skew
schedule modelled as clock latency (SRAM clocks −0.40 ns, capture flops
+0.40 ns, framer fill +0.30 ns).

Synthesis gave 69,870 cells (64,589 logic cells without buffers, 12,616
registers, 12 SRAMs) and 1,225,945 µm² of cells, 1,432,394 µm² after the scan
swap. That is 0.64 of the plan's 110,000 cells, so the planned size in the
specification was corrected. At 62% the core is 1520.2 × 2279.3 µm, tall enough
for one column of six SRAM pairs (2053.6 µm).

Placement reached WNS −0.46 ns and TNS −12.64 ns. Every failing endpoint is
a capture flop behind an SRAM:

::

     5.72    5.32 ^ g_port[1].u_store.u_sram_lo.u_macro/B_DOUT[16]
     0.37    5.69 ^ rebuffer103718/X (sg13g2_buf_8)
     0.65    6.34 ^ remap102692/X (sg13g2_and2_2)
     0.10    6.44 ^ g_port[1].u_store.capture_q[16]$_DFF_PP0_/D
    -0.47    5.98   library setup time
            -0.46   slack (VIOLATED)

The AND gate zeroed the data of a skipped read in front of the capture flop.
Commit 21b41f5 loads the capture flops only on a read and masks the line with
a valid flag after them, where the path into the window has slack.

Other paths at P2: the window bus into the lanes had +2.84 ns, and the framer
fill path +0.99 ns with its +0.30 ns offset, so +0.69 ns without it. The fill
offset buys nothing, and the schedule drops it (review finding R11).

============  ==========  =========  =============  ============
column        width µm    density    planned µm²    placed µm²
============  ==========  =========  =============  ============
receivers     145.9       77.4%      205,761        257,385
SRAMs         702.8       42.4%      419,071        189,362
stores        95.0        64.0%      133,674        138,645
lanes         403.1       70.8%      429,112        650,393
east          173.3       73.6%      244,777        290,565
============  ==========  =========  =============  ============

The columns east of the SRAMs start above 62%, because unit areas are
estimated from register areas scaled by the logic share (1.63), and the lanes
took more logic than that. The SRAM column is under-used. Not checked in this
run: hold, the fast corner, routing.
