Idle power estimate
===================

The workload run of the testbench has a full-load window (four requests a
crossing, a hit on every port at every receiver edge) and an idle window (no
hits, no requests, idle frames, every store asleep). The own check
``make power-idle`` simulates it on the synthesized netlist, takes the
activity of each window and reports standard-cell power with the SRAMs apart.
The figures are estimates: typical corner (1.20 V, 25 C) and no wire load.

At commit b3547ab the idle power was 17.0% of full load, over the 15% limit,
and 90.3% of the flops sat behind clock gates. About 5.4 of the 9.2 mW of idle
power came from the six receivers, each with 174 flops on the free-running
clocks: the input register, the pop register, the 16-bit drop count with its
Gray copy and synchronizer, and the pointer synchronizers.

Commit 82004cc puts the input register, the write pointer with the drop count
and the pop register behind clock gates, and samples the drop-count
synchronizer once in four cycles, since the count is only read over APB.

==========================  =========  =========
figure                      b3547ab    82004cc
==========================  =========  =========
full load, cells            53.9 mW    53.2 mW
idle, cells                 9.16 mW    5.25 mW
idle against full load      17.0%      9.9%
flops behind clock gates    90.3%      95.9%
==========================  =========  =========

The run on the placed netlist at b3547ab, with wires estimated from placement,
gave 16.4%. On the routed netlist of R6 (commit 3c4f4e5) with extracted
parasitics, still at the typical corner, the clock tree's own power counts in
full, and the figures are:

==========================  =========
figure                      R6
==========================  =========
full load, cells            108.6 mW
idle, cells                 15.5 mW
idle against full load      14.3%
flops behind clock gates    95.0%
==========================  =========

Of the 15.5 mW of idle power, 7.7 mW is clock power, mostly the trunk and the
branches up to the root gates, which keep running while the units sleep. The
margin to the 15% limit is small.

At five lanes the share rose over the limit: 15.7% on the routed netlists of
R15 and R16 (17.40 of 110.55 mW, 94.1% of flops gated). The run record "R16"
splits R15's idle power by instance: 7.7 mW in the clock buffers ahead of
every gate, 3.9 mW in the 830 registers on a free clock, of which about 280
are the aligners' and stores' copies of the timer's pointer, tag history and
latency. Gating those copies (commit e86dc3d) gave 14.6% and 14.8% in two
runs, but was reverted because it moved the sign-off mutant draw below its
bar (same record).

R17 reads the same layout on the extraction that sign-off runs: 17.20 of
109.55 mW, 15.7%. Its run record gives the third attempt: clock gates from
synthesis on the 224 free-running registers that have an enable (0.785 mW of
R15's idle power). Synthesis put in none, because those registers' clocks pass
the scan clock multiplexers at the root, and at best they would have given
about 14.9% to 15.2% (an estimate from R15's figures). A fourth attempt put
clock gates at the heads of the tree's branches that lead to gates alone
(runs rH1 and rH2): 14.7% and 15.1%, but each gate lengthened its branch, and
the latest clock sink went to 3.263 and 3.106 ns against the 3.0 ns limit.
The limit stays open in signoff/pending.

R18, whose ECO repairs on the extraction that sign-off runs, gives 17.30 of
109.55 mW, 15.8% (run record "R18").

R22's gates at the branch points of the tree gave 15.1% (16.80 of
111.55 mW, run record "R22"). R23 puts the timer's crossing registers, the
aligners' copies of the pointer, tag history and tag valid bits, and the FIFO
read pointers behind clock gates in the RTL, each block keeping its own
conditions, and the sign-off mutant draw stayed as it was: 14.6% (16.70 of
114.55 mW, 96.2% of flops gated), and signoff/pending is empty (run record
"R23"). The stores' copies stay on the free clock, on their early taps of the
skew schedule.
