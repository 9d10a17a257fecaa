R16: the capture branches evened in the ECO; attempts at the tree and at idle power
=====================================================================================

R15 signed off with two own targets open: the latest clock sink at 3.035 ns
(limit 3.0 ns), a read-capture flop of port 5, and idle power at 15.7% of full
load (limit 15%). The runs below tried both. Each is a whole flow at 8 threads
from the commit or change named unless a thread count or a stage is given;
figures are the flow's own reports and the schedule table
(``scripts/clock_schedule.tcl``) at the slow corner on extracted wires, and
power is the own check ``make power-idle`` at the typical corner (an
estimate).

Where R15's idle power goes
---------------------------

Power of each instance in R15's idle window, with each clock cell classed by
whether a clock gate stands between it and its clock port:

==========================================  =========  =======
part                                        idle mW    cells
==========================================  =========  =======
clk_core buffers ahead of every gate        5.81       350
rx_clk buffers ahead of every gate          1.88       99
gates (their latch runs)                    0.47       187
registers on a free clock                   3.92       830
everything behind a closed gate             1.02
the rest: data logic, pclk tree, leakage    4.3
total                                       17.40
==========================================  =========  =======

Of the 638 free ``clk_core`` registers, about 280 are the aligners' and
stores' local copies of the timer's pointer, tag history and latency, which
change once a crossing but are clocked every cycle. Most of the free tree's
depth is balance: a timer register next to the root sits eleven buffers deep,
four of them a chain in one place.

Idle power: the timing copies behind clock gates (rA, rB)
---------------------------------------------------------

Commit e86dc3d put the copies behind gates opened by the timer's pointer
and latency steps; each copy equals the timer's register in every cycle, so
a closed gate holds what the next value would load. The sign-off bench
passed (18 runs). rA was built at 4 threads, rB at 8 with the offset change
below as well.

================================  =========  =========  =========
figure                            R15        rA         rB
================================  =========  =========  =========
idle, mW                          17.40      16.40      15.90
full load, mW                     110.55     110.55     108.55
idle against full load            15.7%      14.8%      14.6%
flops behind gates                94.1%      96.1%      96.1%
================================  =========  =========  =========

The power target was met, but the change moved the sign-off mutant draw:
the store's latency copy was rewritten, the caught mutant on it left the
draw, and the mutant drawn in its place (``result_rank_q`` of lane 3 without
reset) survived. The rank is read only together with its valid flag, and
both load on the same edge, so no port can show it; the proof of
equivalence did not finish (again with ``patience`` raised from 3 to 10).
With R15's four survivors, which by the reading in the verification note
(section Coverage and mutants) are equal to the RTL at the ports or shown only
by an SRAM upset or a core reset below its minimum, the bar over all modules
fell to 25 of 30 (at least 26). The same reading covers this one as mutant 32
of an earlier draw. Commit
8eda7f3 reverts the gates; the RTL stays at the freeze. rB also carried the
offset change below, and both trees came out worse than R15's (rA latest
sink 3.497 ns and skew 0.847 ns, rB 3.224 ns and 0.653 ns).

The tree: gates, offsets and capture branches
---------------------------------------------

* rC (tree stage only, on rB's RTL): every clock gate moved to the centre of
  its loads before the tree, so that no gate drives a long wire. The tree
  came out 0.26 ns later on average at the tree stage (unscheduled mean 3.52
  against 3.26 ns, latest 3.99 against 3.73 ns, estimated wires); moving each
  gate beside its branch's first buffer after the tree was as bad (3.43 and
  4.01 ns). Dropped.
* rD (commit d3e2d6e's offset alone, on R15's RTL): WIN_CAPTURE +0.10 ns
  instead of +0.25 ns, since R15's worst SRAM read into the capture flops
  had +0.66 ns of slack on R15's extracted wires. The changed placement model
  gave a new placement, and its tree was worse: latest sink 3.210 ns (a store
  latency copy), skew 0.648 ns, rx_clk skew 0.608 ns, WIN_CAPTURE +0.020 to
  +0.220 ns, hold cells 1.97%, recovery −0.02 ns in the flow.
* rE (tree stage on rD's placement): a gated branch later than the mean by
  more than 0.20 ns has its gate moved beside the branch's first buffer, one
  gate at a time, kept only where it helps. Four store gates moved (port 0's
  write branch from 3.468 to 3.110 ns), and the latest register at the tree
  stage went from 3.81 to 3.62 ns.
* rF (commit d3e2d6e: the offset and the late gates): latest sink 3.144 ns
  at ``g_port[3].u_align.tag_hist[19]``, on no gated branch; skew 0.571 ns,
  rx_clk skew 0.640 ns, SRAM_CLK latest +0.107 ns from its offset, WIN_CAPTURE
  latest +0.103 ns, hold cells 2.09%. Commit 37f4f1f reverts both changes.
* Capture branch spread: the capture flops of a port lie along both SRAMs of
  its pair, and one branch's leaves arrived up to 0.2 ns apart on extracted
  wires. The ECO now resizes the branch's buffers, leaves first, to the
  larger tree sizes where that narrows the spread, before it refits the
  branch's chain (commit 165288c). On rD's routed database (rDx) the capture
  group went from +0.020..+0.220 to +0.066..+0.187 ns. On R15's routed
  database (rG) the branch spreads fell from 0.09-0.17 to 0.04-0.09 ns, the
  group lies at +0.164 to +0.293 ns, and the latest sink is 2.985 ns.

========================  =========  =========  =========  =========  =========  =========
figure                    R15        rD         rDx        rF         rG         R16
========================  =========  =========  =========  =========  =========  =========
clk_core mean, ns         2.694      2.764      2.763      2.775      2.692      2.692
skew outside groups, ns   0.483      0.648      0.642      0.571      0.478      0.478
rx_clk skew, ns           0.278      0.608      0.608      0.640      0.280      0.280
latest sink, ns           3.035      3.210      3.204      3.144      2.985      2.985
SRAM_CLK, ns              −0.549     −0.533     −0.536     −0.549     −0.547     −0.547
                          ..−0.498   ..−0.470   ..−0.476   ..−0.443   ..−0.497   ..−0.497
WIN_CAPTURE, ns           +0.165     +0.020     +0.066     +0.011     +0.164     +0.164
                          ..+0.342   ..+0.220   ..+0.187   ..+0.203   ..+0.293   ..+0.293
hold cells                1.58%      1.97%      1.96%      2.09%      1.58%      1.58%
flow final setup, ns      +0.31      −0.02      −0.01      +0.11      +0.30      +0.30
========================  =========  =========  =========  =========  =========  =========

rD, rDx and rF plan WIN_CAPTURE at +0.10 ns, R15, rG and R16 at +0.25 ns.
The trees of the runs on new placements (rA, rB, rD, rF) all came out worse
than R15's: the tree builder and its repair are sensitive to small changes
of the placement, and the tree is evened out rather than designed. R16
meets the 3.0 ns limit by 15 ps; the aims of the specification (section Clock
tree and skew schedule: a mean of about 2.3 ns, every sink under 2.8 ns) are
not met.

Closing run R16
---------------

From a clean clone of commit 165288c at 8 threads: ``make final`` (400 s),
then ``signoff run signoff/tds_core.toml --record`` (1,304 s), then ``make
own-checks`` (116 s). The flow up to routing is R15's, and its final DEF is
byte for byte that of rG.

::

    SIGNOFF PASS tds_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Sign-off: setup met by 0.363 ns and hold by 0.044 ns over both modes and all
corners; recovery, electrical, clocks, DRC, LVS, antennas, IR, equivalence and
gatesim pass; mutants 26 of 30 over all modules and 18 of 20 in control logic,
with the survivors of R15 (2, 21, 26 and 30; 97 and 109). Power at full load
is 124.6 mW at sign-off's corner.

Own checks: 7 of 8 pass. The schedule table is inside every limit for the
first time: latest sink 2.985 ns at ``g_port[2].u_store.capture_q[3]``, skew
outside the groups 0.478 ns (``rx_clk`` 0.280 ns), SRAM_CLK −0.547 to −0.497
ns, WIN_CAPTURE +0.164 to +0.293 ns, hold cells 1.58% (functional 1.17%, scan
shift 0.41%). Floorplan (12 of 12), TopMetal2 spacing, scan shift through all
16 chains, four-state outputs, views (23 of 23) pass. Idle power is 15.7% of
full load (17.40 of 110.55 mW, typical corner, an estimate), with 94.1% of
the flops gated, and stays in signoff/pending.

Release 1.1
-----------

``signoff run signoff/tds_core.toml --release`` on R16's build, from a clean
clone of commit d2e4b53 (R16's code with its record in runs/signoff.csv), took
1,277 s and gave::

    SIGNOFF PASS tds_core: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its ``record`` check compared the run's figures with R16's record and passed
24 of 24.

One ``make signoff``
--------------------

``make signoff`` at 8 threads, from a clean clone of commit d226961, took
2,022 s: it rebuilt the layout (final DEF identical byte for byte to R16's),
ran the sign-off command (``SIGNOFF PASS tds_core: 30 passed``, its record
check 24 of 24 against R16's figures) and the own checks (7 passed, 1 failed:
idle power 15.7%), and so ended with a non-zero status.
