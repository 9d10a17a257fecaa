R24: two reset faults mended, insertion delay read with its derate
==================================================================

Two faults in the RTL lost or invented data across a reset, and the schedule
check held each sink's latency without the 5% OCV that the insertion target
is stated with. Both RTL faults need a new layout, and the derated reading
put R23's build over its limit, so the tree had to come earlier too.

The runs below are whole flows at 8 threads, each in a clone of the commit
named. Clock figures come from the schedule check
(``scripts/clock_schedule.tcl``) on the routed, extracted database at the
slow corner, setup and hold from the flow's own final report.

The RTL faults
--------------

* **APB toggle after a core reset with ``pclk`` stopped.** The ``pclk`` side's
  copy of the core reset had no reset of its own. With ``pclk`` stopped after
  one edge inside a core reset, its first stage kept a stale 0 while the core
  left reset, and when ``pclk`` ran again that 0 cleared the request toggle
  while ``clk_core`` ran. The core took the change as a new request and
  carried out the last transfer's payload again (or, after power-up, a random
  one). Commit be59682 asserts that synchronizer with the core reset and has
  the core reset clear the toggle directly, so only a start moves it.
* **A FIFO word surviving an rx reset.** Each FIFO side blocked on its hold
  register, one cycle after the stop flag left its synchronizer. A write
  pointer that moved before the reset, or while ``clk_core`` was stopped,
  leaves its synchronizer with the stop flag, so one word was popped. Both
  sides now also block on the synchronized stop flags (be59682). The
  reopening after a reset is unchanged.

The core_reset and rx_reset runs of the bench now end with these cases and
failed on e52acc4; ``make bench-faults`` plants both faults again
(``toggle_late_clear``, ``read_hold_late``), and ``make bench-powerup`` starts
the APB block from 450 random two-state starts, of which seeds 123, 152 and
408 failed on e52acc4.

Commit 790995c tried clearing the toggle from the ``pclk`` side's
synchronizer instead, which keeps the core reset out of another clock's reset
pins. In a two-state simulation from power-up that stage saw no reset edge and
cleared the toggle at the first ``pclk`` edge, after the core had left reset,
and the same three seeds failed. Commit d34cd57 went back to the direct clear.
Sign-off's crossing check takes that path as scheme "other" on its reason
(the toggle's input is 0 while the reset is released), and the constraints
bound it as they bound the synchronizer's stages.

Insertion delay with the derate
-------------------------------

The functional constraints derate every cell and net by 0.95 early and 1.05
late, clock paths included, and the check took the midpoint of the two
arrivals. Commit 1c58d2d reads every figure of the table from the late
arrival. R23's layout, built again from e52acc4 (run x4r), then read::

    [WARNING FLW-0110] insertion delay 3.013 ns at g_port[4].u_store.capture_q[48]$_DFF_PP0_/CLK, limit 3.0 ns

with the unscheduled ``clk_core`` registers up to 3.011 ns, on a mean of
2.716 ns. The latest sinks were the read-capture flops, 0.25 ns after the mean
by plan, and the registers behind three store gates.

Tracing those store branches showed each gate (``sg13g2_slgcp_1``) driving its
one buffer over 100 to 280 µm, at 0.29 to 0.42 ns against about 0.2 ns for the
other gates.

The runs
--------

* **x4a** (commit 1c58d2d, the mended RTL): a new placement, with the mean at
  2.437 ns and the latest sink at 2.858 ns, but the skew outside the groups at
  0.633 ns and the SRAM pins of port 5 at +0.106 ns from their offset. The
  flow's report showed a recovery path of −3.63 ns from the core reset into
  the toggle's reset pin against ``pclk``, which the constraints did not yet
  bound.
* **x4b** (commit 1ea3a97): the buffer behind a far gate moves beside it before
  the buffers are sized by load (24 moved), and the ECO aims a capture branch
  earlier, inside its tolerance, where its latest sink would pass 2.97 ns.
  Latest sink 2.850 ns, but skew 0.618 ns: the port 0 and 1 aligner lines and
  the timer came out up to 0.43 ns after the mean, behind a ``sg13g2_buf_8``
  on 0.42 pF that the evening had judged on estimated wires.
* **x4c** (commit a19354e, stopped in routing): the ECO sizes up each buffer on
  the way to a register over 0.30 ns after the mean. Run by hand on x4b's
  routed database, it took 1 size of 142 buffers, because it judged each size
  by the latest late register of the whole block. Judged by the late registers
  behind each buffer, it took 108 sizes and moved the late end from 2.836 to
  2.803 ns.
* **x4d** (commit 5c7b720, with 790995c's toggle and the early leaves padded
  from 0.15 ns before the mean): skew 0.442 ns and latest sink 2.964 ns, but
  the port 0 capture branch at +0.362 ns. The first ECO round had put it on
  its target, and its routes then came out 0.15 ns late: the trim times the
  chain cells that it adds without wires. Commit c6d34d6 trims every branch
  again in the second round, on the first round's routes. Rebuilt from the
  tree stage (**x4d2**), every figure passed, with the latest sink at
  2.894 ns; its RTL is that of 790995c, which failed the power-up check.
* **x4e** (commit 3117cc6): d34cd57's RTL on c6d34d6's flow, with the bench of
  the reset runs. Every schedule figure passed, but the latest sink only by
  19 ps and the latest capture sink by 13 ps of its tolerance (below). It was
  signed off (SIGNOFF PASS, 29 checks, and 8 of 8 own checks), rebuilt byte
  for byte by a ``make signoff`` from a clean clone of d179b6f and passed the
  release bars, before x4f replaced it.
* **x4f** (commit 7756607) is R24: the second ECO round leaves a branch within
  0.05 ns of its target as it is. The same placement and tree as x4e, with the
  latest sink at 2.949 ns and the latest capture sink at +0.055 ns.

=====  =======  ======  ======  ======  ======  =======================  =======================  ======  ======
run    commit   mean    latest  skew    rx_clk  SRAM_CLK                 WIN_CAPTURE              setup   hold
                ns      ns      ns      skew    ns                       ns                       ns      ns
=====  =======  ======  ======  ======  ======  =======================  =======================  ======  ======
x4r    e52acc4  2.716   3.013   0.506   0.212   −0.595 to −0.533         +0.220 to +0.297         +0.24   +0.05
x4a    1c58d2d  2.437   2.858   0.633   0.438   −0.595 to −0.444         +0.248 to +0.287         −3.63   +0.03
x4b    1ea3a97  2.422   2.850   0.618   0.344   −0.592 to −0.525         +0.224 to +0.279         −3.58   +0.05
x4d    5c7b720  2.602   2.964   0.442   0.310   −0.567 to −0.512         +0.238 to +0.362         n/a     n/a
x4d2   c6d34d6  2.598   2.894   0.442   0.310   −0.564 to −0.509         +0.245 to +0.295         +0.20   +0.05
x4e    3117cc6  2.644   2.981   0.384   0.293   −0.576 to −0.485         +0.229 to +0.337         +0.18   +0.05
R24    7756607  2.644   2.949   0.384   0.293   −0.576 to −0.485         +0.229 to +0.305         +0.18   +0.05
=====  =======  ======  ======  ======  ======  =======================  =======================  ======  ======

Every figure is a late arrival with the derate; the limits are 3.0 ns for the
latest sink, 0.6 ns for the skew and 100 ps from each group's offset. x4d2
was built in x4d's folder, so x4d's setup and hold were overwritten. x4a's
and x4b's setup is the recovery path above; their other paths met.

Shared feeds
------------

In x4e the second round refit port 4's capture chain from +0.035 ns, inside
the group's tolerance, and the leaf net that feeds it, which also feeds port
5's chain, was routed again. Its delay to port 5's chain grew from 0.25 to
0.34 ns, and that branch ended at +0.087 ns from its offset and 2.981 ns at its
latest sink. Commit 7756607 has the second round leave every branch within
0.05 ns of its target as it is. In x4f the second round found every branch
within that and changed no chain, so no shared feed moved, and the capture
branches ended between −0.012 and +0.048 ns from their targets on the ECO's
extraction. A change to one branch's chain can still move another that shares
its feed, where the first round leaves a branch more than 0.05 ns off.

Sign-off
--------

``signoff run signoff/tds_core.toml --record`` on x4f's build, at its commit
7756607, in about 1,000 s::

    SIGNOFF PASS tds_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=====================================  ================  ================
figure                                 R23               R24
=====================================  ================  ================
functional setup, slow corner          +0.242 ns         +0.164 ns
hold, both modes and all corners       +0.047 ns         +0.046 ns
full-load power, typical corner        129.35 mW         127.69 mW
static IR drop                         0.135%            0.141% (VSS)
wire length                            8,179 mm          7,867 mm
synthesized cells                      78,663            78,797
mutants, all / control logic           26 of 30, 17/20   26 of 30, 18/20
=====================================  ================  ================

The crossing check took the core reset into the APB toggle as "other" on its
reason (12 of 12 items). ``make own-checks`` passed 8 of 8 on the same build:
idle power 16.30 of 113.55 mW (14.4%, an estimate at the typical corner, R23
14.6%), 96.2% of flops gated, hold cells 1.30% of the cell area (scan shift
0.43%). In control logic the run set two mutants aside against the
analysis's time limit, 104 and 107, of which 107 had survived in x4e's run. The step of gates at the branch points put in 8 gates, against 36 in
R23: on R24's tree 59 branches had no room for a gate's delay under their
clock's latest register. Idle power fell all the same. Line and branch coverage are 99.7% and 99.0%;
the branch left is the implied else of the FIFO read pointer's load, whose
clock gate opens only when it is cleared or takes a word.

x4e went through the same steps first. From a clean clone of commit d179b6f
(its code with its record), with an empty build folder, ``make signoff`` wrote
x4e's final DEF byte for byte and gave SIGNOFF PASS with 30 checks (the
record check 24 of 24) and 8 of 8 own checks in 1,891 s. The CI dry run of
that commit passed its ten steps in 1,752 s beside it, and the release bars on
that build passed with 30 checks in 1,220 s (release 1.8).

For R24, from a clean clone of commit 1b00c25 (its code with this record), with
an empty build folder, ``make signoff`` wrote x4f's final DEF byte for byte and
gave SIGNOFF PASS with 30 checks (the record check 24 of 24) and 8 of 8 own
checks in 1,685 s. The CI dry run of that commit passed its ten steps in
1,600 s beside it, and the release bars on that build passed with 30 checks
in 983 s (release 1.9).
