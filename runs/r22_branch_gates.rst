R22: clock gates at the branch points; attempts at the trunk (tk1 to tk3) and at idle power (h4 to h6)
=====================================================================================================

R21 left two of the tree's aims open, a mean ``clk_core`` latency of about
2.3 ns (2.580 ns) and every sink under 2.8 ns (2.881 ns), and idle power over
its limit (15.8% of full load against 15%). The runs below are whole flows at
8 threads from the commit named, each from R21's synthesis and placement,
which they leave unchanged, so each ran from the tree stage on. Clock
figures come from the schedule check (``scripts/clock_schedule.tcl``) on the
routed, extracted database at the slow corner, setup and hold from the
flow's own final report, and idle power from the own check ``make
power-idle`` at the typical corner (an estimate).

Where R21's latency and idle power go
-------------------------------------

A session script, not in the repository, traced the clock path of R21's
latest sink (``g_port[2].u_store.empty_count_q[5]``, late rising arrival at
the slow corner, 2.98 ns) cell by cell on R21's extracted database:

=======================================================  =========
part                                                     ns
=======================================================  =========
port buffer, 680 µm to the root multiplexer, multiplexer  0.50
four trunk buffers (``sg13g2_buf_16``)                   1.50
leaf buffer to the store's root gate                     0.17
clock gate (``sg13g2_slgcp_1``)                          0.26
three buffer levels below the gate                       0.54
=======================================================  =========

Each trunk buffer drives a net of 0.7 to 2.5 mm on Metal4 and Metal5, at
0.5 Ω/µm, and the edges at its far loads reach 0.33 to 0.48 ns. Scaling the
resistance of the 73 nets that carry the tree builder's spacing rule to a
fifth in R21's SPEF (the same script) moved the mean by −0.144 ns and the
latest sink by −0.152 ns: the wires' resistance is worth about 0.15 ns, the
rest is cell delay and depth.

Per-instance power in R21's idle window (same script, the own check's SAIF
and SPEF): the clock buffers that run free, ahead of every gate, take
7.89 mW of the 17.60 mW. Of these, 74 upper buffers take 2.63 mW, 214 leaf
buffers 3.54 mW, and 129 buffers that only pad their branch (one load within
30 µm, put in by the tree's evening) 1.08 mW; 62 of those padding buffers lead
to clock gates alone.

The trunk on other wires (tk1 to tk3)
-------------------------------------

* **tk1** (commit 5c6dc18): the clock layer range of ``set_routing_layers``
  is TopMetal1 to TopMetal2 from the tree stage on, for the nets that reach
  only the tree's own buffers and gates. On estimated wires at the tree
  stage the ``clk_core`` mean fell from 4.42 to 3.73 ns. But the tree
  builder, which priced those wires as nearly free, hung clock gates and
  leaf buffers on its upper nets (the root net took a lane gate, a leaf net
  of 3.4 mm took seven gates and a buffer), and nets that reach a gate are
  routed on Metal2 to Metal5: on extracted wires the tree came out later.
* **tk2** (commit 28a0624): the tree stage as in R21 and the top metals from
  routing on. The global router put the vertical runs on TopMetal1 and most
  horizontal runs on Metal5; the gain was 55 ps at the mean, and ``rx_clk``
  came out 0.225 ns later with twice its skew. Idle power did not move.
* **tk3** (commit 1b2ac58): the 59 nets with the tree builder's spacing rule
  take a rule 1.0 µm wide on Metal3 to Metal5. The extraction (the one that
  sign-off runs) did not credit the width: the root net had 2,521 Ω against
  R21's 2,029 Ω for about the same length, and 4% more capacitance.

=====  =======  ======  ======  ======  ======  =======  ======  ======  ============
run    commit   mean    latest  skew    rx_clk  hold     setup   hold    idle
                ns      ns      ns      skew    cells    ns      ns      share
=====  =======  ======  ======  ======  ======  =======  ======  ======  ============
R21    bea84bd  2.580   2.881   0.503   0.246   1.31%    +0.29   +0.04   15.8%
tk1    5c6dc18  2.855   3.420   0.959   0.428   1.39%    +0.08   +0.03   not run
tk2    28a0624  2.525   2.812   0.581   0.493   1.19%    +0.20   +0.05   15.8%
tk3    1b2ac58  2.689   3.093   0.614   0.285   1.39%    +0.18   +0.05   not run
=====  =======  ======  ======  ======  ======  =======  ======  ======  ============

Each was reverted in the commit after it. These are the fourth to sixth
attempts at the tree's latency aims, after the tree sizing runs (record
"R19") and the root multiplexers of mx1 (record "R21"); the aims stay missed.

Gates at the branch points (h4 to h6)
-------------------------------------

R17's gates at the branch heads (rH1) met idle power, but each added its
delay in front of its branch and the whole tree was evened out behind them
(latest sink 3.263 ns). The step of h4 (``flow/gate_hoist.tcl``) runs after
the evening instead. For each highest buffer of the free tree whose branch
reaches clock gates and nothing else, it puts in a clock gate opened by the
OR of the enables of the gates behind it and by ``scan_en``; each gate behind
keeps its own enable, so every register is clocked in the same cycles as
before. Where that buffer is a padding buffer, the new gate takes its place
and about its delay. Elsewhere the gate goes in front of it, only where the
branch's latest register stays 0.02 ns under its clock's latest after a gate
delay of 0.25 ns (estimated wires); a branch without that room hands the
question to its buffers. Branches to a store's gates stay with the skew
schedule.

* **h4** (commit 3eaded5): 39 gates over 78 gates, 37 of them in place of a
  padding buffer; 13 branches had no room. The free clock buffers took
  7.16 mW in the idle window (451 switching, R21 7.89 mW and 518), the new
  gates and their OR cells 0.11 mW. The tree came out earlier and tighter
  than R21's. The routed netlist was proved equal to the RTL
  (``make equiv-routed``).
* **h5** (commit 1ef6880): the stores' root and write gates were let in too,
  and only the SRAM and capture gates kept their branches free: three more
  gates, no idle power saved, and a later tree.
* **h6** (commit 3a8e5af): h4, and each padding buffer of the free tree took
  the smallest buffer that kept the arrival behind it within 10 ps; 17 of
  62 were made smaller, about 0.1 mW, under the rounding of the power
  figures, and the tree moved with the netlist.

=====  =======  ======  ======  ======  ======  =======  ======  ======  ================
run    commit   mean    latest  skew    rx_clk  hold     setup   hold    idle, mW
                ns      ns      ns      skew    cells    ns      ns      (share)
=====  =======  ======  ======  ======  ======  =======  ======  ======  ================
h4     3eaded5  2.558   2.819   0.457   0.329   1.25%    +0.19   +0.05   16.80 of 111.55
                                                                         (15.1%)
h5     1ef6880  2.605   2.912   0.507   0.355   1.30%    +0.30   +0.03   16.80 of 110.55
                                                                         (15.2%)
h6     3a8e5af  2.613   2.899   0.508   0.350   1.29%    +0.27   +0.05   16.70 of 110.55
                                                                         (15.1%)
=====  =======  ======  ======  ======  ======  =======  ======  ======  ================

The power figures are sums of the power report's groups, each given to three
digits, so they move in steps of 0.05 to 0.5 mW. h5 and h6 were reverted; h4
is the flow of R22. It builds the gates at the branch points that the plan
asks for, on 39 branches (13 had no room for one), and takes idle
power from 15.8% to 15.1%, still over the limit. This is the sixth attempt
at idle power.

R22: the closing run
--------------------

R22 is ``make final`` at 8 threads in a clone of commit bf0e06f (h4's step
with one procedure for the loads of a net, the same behaviour), whose build
folder held h6's stages; the content stamps ran the tree stage on, and the
routed layout came out as h4's (the same schedule table, to the last
figure). Then ``signoff run signoff/tds_core.toml --record`` and ``make
own-checks`` ran in the same clone. The sign-off run ended in::

    SIGNOFF PASS tds_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Functional setup is met by 0.192 ns at the slow corner (R21 0.290 ns) and
hold by 0.049 ns over both modes and all corners (R21 0.044 ns); setup in
scan shift reads 0, as in R21 (record "R21"). The equivalence and RTL checks
of sign-off pass with the new gates. Full-load power is 126.0 mW at
sign-off's corner (R21 126.3 mW) and the wire 7,848 mm (R21 7,870 mm). The
mutants are R15's to R21's draw with the same survivors. runs/signoff.csv
holds the recorded figures.

The own checks at bf0e06f: schedule, floorplan, TopMetal2, scan shift (all 16
chains, with the resets released and held), four-state, views and the view
check pass; idle power fails at 15.1% (16.80 of 111.55 mW, 94.1% of flops
gated). The schedule table and both pictures in ``doc/`` come from this
build.

The release bars (``signoff run signoff/tds_core.toml --release``), run on
R22's build from a clean clone of commit 11f2dd5 (R22's code with its
record), gave SIGNOFF PASS with 30 checks, the record check at 24 of 24
(1,323 s): release 1.6. One ``make signoff`` from a clean clone of commit
11f2dd5, built from an empty build folder, wrote R22's final DEF byte for
byte, gave SIGNOFF PASS with 30 checks and 7 of the 8 own checks (idle power
fails at 15.1%), in 2,526 s. The CI dry run of commit 11f2dd5, beside it,
passed its ten steps in 2,308 s.
