R19: clock buffers sized by their load; the tree and idle power attempts of this round
=====================================================================================

Where R18's latency goes
------------------------

The clock paths of R18's final database were read at the slow corner on its
extracted parasitics (late rising arrivals, with the 5% derate; the figures
of this section are therefore about 5% over the schedule table's, which
takes the midpoint of early and late arrival). Of the 12,305 unscheduled
``clk_core`` registers, 11,667 sit behind one or two clock gates. Their
paths carry no padding: the tree builder balances the rest of the tree
against them, so they set its latency. They run 7 to 8 buffers deep, and
their upper nets are driven by weak cells over long wires, for example on
the path to an aligner line of port 5::

    clkbuf_2_1__f__000931_   sg13g2_buf_8   0.308 pF   0.415 ns
    clkbuf_3_1_0__000931_    sg13g2_buf_4   0.156 pF   0.450 ns

The 638 free-running registers carry 0.27 ns of padding on average (chains
of single-load buffers), and the SRAM and capture branches the delay of the
schedule.

Runs on the routed database
---------------------------

Every run below is a whole flow at 8 threads from R18's placement (the
stages up to placement are unchanged), judged by the project's schedule
check on the routed, extracted database; the flow's own final report gives
setup and hold. The tree stage's estimated wires did not foretell the
routed tree: rT2 read 0.15 ns better on the mean at the tree stage and came
out 0.04 ns better routed, with a later latest sink.

=====  =====================================================  ======  ======  ======  ======  ======  ======
run    flow                                                   mean    skew    rx      latest  hold    setup
                                                              ns      ns      skew    sink    cells   ns
=====  =====================================================  ======  ======  ======  ======  ======  ======
R18    commit a4f1057                                         2.668   0.480   0.282   2.956   1.63%   +0.05
rT1    R18 without the evening of the tree                    2.616   0.952   0.298   3.353   1.93%   +0.12
rT2    R18, tree buffers buf_16 alone                         2.628   0.725   0.191   3.142   1.79%   +0.26
rT3    buffers sized by load (commit 0f1b1fc)                 2.548   0.452   0.275   2.824   1.51%   +0.29
rT4    rT3 with branch-head gates on tap buffers (435dd39)    2.660   0.572   0.638   2.957   2.04%   +0.13
rT5    rT3, sizes from 0.04 and 0.015 pF                      2.619   0.556   0.249   2.975   1.73%   +0.13
rT6    rT3, sizes taken again after the evening               2.453   0.593   0.506   2.844   1.47%   +0.24
rT7    rT3, late branches sized again (fd68e87)               2.431   0.576   0.261   2.803   1.48%   +0.10
rT8    rT7, scheduled branches left alone (acbab41)           2.470   0.665   0.301   2.929   1.58%   +0.07
rT9    R19, wide spacing on all clock nets above the leaves   2.552   0.567   0.285   2.915   1.64%   +0.23
=====  =====================================================  ======  ======  ======  ======  ======  ======

"Mean" and "skew" are the unscheduled ``clk_core`` registers' mean latency
and skew (limit 0.6 ns), "rx skew" that of ``rx_clk`` (limit 0.6 ns),
"latest sink" the latest of all sinks, SRAM clock pins and scheduled groups
included (limit 3.0 ns), "hold cells" their share of the cell area (limit
2%), and "setup" the flow's last slow-corner slack. In every run but rT7
every sink of the SRAM_CLK and WIN_CAPTURE groups lay within 100 ps of its
offset, and the router left no violation. rT7 was built at 6 threads; its
placement is R18's byte for byte.

rT1 (``CTS_TREE_HOOK`` empty on make's command line) shows what the evening
of the stock tree does: without it the mean is 50 ps lower, but the store
branches stay late and the skew is twice as large. rT2 (``-tree_buf
sg13g2_buf_16`` added to the tree builder's options) made the upper levels
strong but left the leaves and gated subtrees as they were.

rT3 is the flow of commit 0f1b1fc: after the stock tree, each clock buffer
takes the size that its load on estimated wires asks for (``sg13g2_buf_16``
from 0.06 pF, ``sg13g2_buf_8`` from 0.02 pF; 3,085 buffers resized), and
only then is the tree evened out. Every figure of the tree improves at
once: mean −0.120 ns, latest sink −0.132 ns, skew −0.028 ns, and fewer hold
cells, since the evened tree is tighter. rT5 sized from lower loads and
came out worse on every figure; rT6 sized again after the evening, which had
taken back most of the sizes (2,883 buffers resized again), and came out 0.1 ns earlier on the mean but
with the skew 7 ps under its limit and the ``rx_clk`` skew at 0.506 ns.
rT7 (commit fd68e87) sized again, after the evening, only the buffers whose
every register lay more than 0.05 ns after the mean (2,651 of them): the mean
fell to 2.431 ns, but the latest unscheduled register (a store write
register of port 4) stayed at 2.803 ns, so the skew rose, and the capture
branches, late on purpose, were sized too, which put one capture flop 101 ps
before its offset. rT8 (commit acbab41) left the scheduled branches alone
and came out with a skew of 0.665 ns. Commit 3419955 takes that step out.
rT9 (commit 5ee3bc9, R19's flow, with ``-apply_ndr full`` added to the tree
builder's options) gave the non-default rule of double spacing to 1,539
clock nets instead of R19's 72, to take coupling capacitance off the tree:
the clock took 0.1 mW less in the idle window (17.20 of 109.55 mW, still
15.7%), but the tree came out less even, with the latest sink at 2.915 ns.
rT3 was kept.

rT3's idle power (own check, typical corner, an estimate) is 17.50 of
111.55 mW, 15.7%, against R18's 17.30 of 109.55 mW (15.8%): the larger
buffers cost 0.24 mW more in the free tree and 2 mW more at full load.

Idle power: a fifth attempt (rT4)
---------------------------------

rH3 (run record R17) had moved each branch-head gate up the tree by the
delay that it added, and hung a long wire on a trunk net. rT4 (commit
435dd39) moved each through a ``sg13g2_buf_8`` tap of its own beside the
driver of the net that it joins, so that the tap, not the trunk, drives the
wire. The tree then kept its latency (latest sink 2.957 ns), but idle power
did not fall: 17.80 of 113.55 mW, 15.7%, with 9.03 mW in the clock against
rT3's 8.60 mW. The taps run free and drive the same wires to the branches
that the branch buffers drove before, so the gated part behind each new
gate is only its head buffer. The ``rx_clk`` branches took 15 of the 46
gates and their taps loaded that tree's upper nets (skew 0.638 ns), and
hold cells rose to 2.04%. Commit 2609b69 takes it out.

In the idle window of R18 only 347 of the 14,014 flops toggle (the timing
copies of the aligners, stores, receivers and crossing timer), and the
clock trees take 7.8 of the 17.3 mW, about 2 mW of it in the free part of
the ``rx_clk`` tree along the receiver strip. What is left to gate is the
free trees themselves, which a gate can stop only where it stands at the
head of a branch that is early enough to absorb its delay.

The designed tree (runs B1 to B4, tree stage)
---------------------------------------------

Before the sizing step, a tree built by the flow itself was tried at the
tree stage on R18's placement (commit 70a6b55, taken out in e5afdcf): the
stock buffers of ``clk_core`` were removed, and the tree was built again
with up to seven loads a buffer, under each clock gate first and then from
the clock multiplexer, a gate with a deep subtree joining the free tree
higher up. The figures are the stage's own estimated wires at the slow
corner at the end of the tree stage (after the skew schedule and repair),
read the way the schedule check reads latency, by a measuring script of
the session that is not in the repository:

=====  ==================================================  =========  =========  =========
run    tree                                                mean, ns   min, ns    max, ns
=====  ==================================================  =========  =========  =========
A0     R18's stock tree, evened                            3.009      2.708      3.452
B1     designed, no limit on a net's load                  5.257      4.007      6.052
B3     designed, 0.10 pF (buf_8) and 0.30 pF (buf_16)      3.223      2.780      4.325
B4     B3, then evened by the router                       3.222      2.777      4.326
=====  ==================================================  =========  =========  =========

Without a load limit the top nets carried up to 1.1 pF (B1, where the
schedule also hung six gates on the multiplexer's output, since fixed); with
one (B3, and B4 with the tree evened afterwards, which changed nothing) the
upper tree became binary over long wires at 0.3 to 0.4 ns a level, and
right after the build the registers lay between 1.75 and 4.34 ns; the
schedule's padding of early leaves (2,271 cells) then narrowed that. On this die (1.64 by 2.43 mm) the
upper levels are set by the wire, and the stock tree with strong cells on
them was the better start.

The tree's aims of the specification (a mean of about 2.3 ns, every sink
under 2.8 ns) are still missed, by 0.25 ns and 24 ps in rT3.

Closing run R19
---------------

From a clean clone of commit e5afdcf (rT3's flow; the commits since 0f1b1fc
change comments and add and take out the designed tree) at 8 threads:
``make final``, then ``signoff run signoff/tds_core.toml --record``, then
``make own-checks``, 2,348 s in all. The final DEF is rT3's byte for byte.

::

    SIGNOFF PASS tds_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup is met by 0.293 ns and hold by 0.043 ns over both modes and all
corners (R18: +0.048 and +0.050 ns); full-load power at sign-off's corner is
126.1 mW (R18 124.7 mW). Mutants: 26 of 30 over all modules and 18 of 20 in
control logic, with the survivors of R15 to R18 (2, 21, 26 and 30; 97 and
109). runs/signoff.csv holds the recorded figures (commit 24ccb6a).

Own checks: 7 of 8 pass. The schedule table (``doc/schedule_table.rst``,
written from the build of commit 24ccb6a, R19's code with its record):
``clk_core`` mean 2.548 ns, skew outside the groups 0.452 ns (``rx_clk``
0.275 ns), SRAM_CLK −0.552 to −0.500 ns, WIN_CAPTURE +0.216 to +0.275 ns,
latest sink 2.824 ns at ``g_port[1].u_store.capture_q[47]``, hold cells
1.51% (functional 1.05%, scan shift 0.46%). Floorplan (12 of 12), TopMetal2
spacing, scan shift through all 16 chains, four-state outputs and views (23
of 23) pass. Idle power is 15.7% of full load (17.50 of 111.55 mW, typical
corner, an estimate), with 94.1% of the flops gated, and stays in
signoff/pending.

Release 1.3
-----------

``signoff run signoff/tds_core.toml --release`` on R19's build, from a clean
clone of commit 24ccb6a (R19's code with its record in runs/signoff.csv),
took 1,346 s, with a CI dry run beside it, and gave::

    SIGNOFF PASS tds_core: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its ``record`` check compared the run's figures with R19's record and passed
24 of 24. The CI dry run (``env -i PATH=$PATH CI=true bash .ci/run`` from a
clean clone of commit 3419955, R19's code) passed all ten steps in 1,879 s.

One ``make signoff``
--------------------

``make signoff`` at 8 threads, from a clean clone of commit b22e2ca (R19's
code with its record and this record), took 2,062 s. It built the layout
(final DEF identical byte for byte to R19's), ran the sign-off command and
the own checks::

    SIGNOFF PASS tds_core: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its record check passed 24 of 24 against R19's figures. Seven of the eight
own checks passed; idle power failed at 15.7%, so the command ended with a
non-zero status.
