R23: clock gates on the registers that load once a crossing or only with data
===========================================================================

R22 met every target but idle power, 15.1% of full load against 15% (16.80
of 111.55 mW). Of R22's idle power, per instance in its idle window (a
session script, not in the repository, on the own check's SAIF and SPEF), the
clock buffers took 7.16 mW and the registers 4.84 mW, and the free-running
registers were 830: the timer's crossing registers and the aligners' and
stores' local copies of them (about 400), the FIFOs' synchronizers and read
pointers, and a few control registers. Many of these load only once a
crossing, or only when a word moves, but were clocked in every cycle, each
for about 5 µW at the typical corner.

The runs below are whole flows at 8 threads in one clone, each from the
commit named. Clock figures come from the schedule check
(``scripts/clock_schedule.tcl``) on the routed, extracted database at the
slow corner, setup and hold from the flow's own final report, and idle power
from the own check ``make power-idle`` at the typical corner (an estimate).

The RTL changes
---------------

* Commit 59919b1: each aligner's copies of the timer's store pointer, tag
  history and tag valid bits (31 registers a port) move behind a clock gate
  opened by the timer's pointer step, once a crossing. The copies share the
  timer's reset and reset values and load its next values, which differ from
  its registers only in that step, so the gate holds what the copy would load
  in every other cycle. The phase copy changes in every cycle and stays free.
  The stores' copies are left as they are: they sit on early taps of the
  skew schedule, and rewriting the store's latency copy moved the sign-off
  mutant draw in an earlier attempt (commit e86dc3d, run record "R16").
* Commit 48a578c: the timer's crossing registers (store pointer, crossing
  number, orbit, tag history, tag valid and realignment count, 69 registers)
  run on a gate opened at a crossing start, which is the condition of their
  own block, and each FIFO's read pointer (8 registers a port) on a gate
  opened when it is cleared or takes a word, again its block's own
  conditions. Each block keeps its text, so the registers load the same
  values in the same cycles.

The sign-off bench check passed after each change (18 of 18 items). ``signoff run
signoff/tds_core.toml --only mutants,coverage`` drew the same mutants as R15
to R22 after each, with the same survivors over all modules (2, 21, 26 and
30, 26 of 30) and 17 of 20 in control logic (survivors 97, 107 and 109; R22's
``make signoff`` had set 107 aside and drawn 112, which was caught, an
analysis against a time limit, see Verification, Coverage and mutants), and
line and branch coverage passed. The RTL was frozen at c8aa824; these are
changes after the freeze, for the idle power that the own check reported
over its limit from R15 to R22.

Flow fixes found on the way
---------------------------

* Run x3s (commit 59919b1, stopped in the ECO): the tree's evening had
  resized the ``clk_core`` multiplexer to ``sg13g2_mux2_1``, and the step of
  gates at the branch points, which passed only ``sg13g2_mux2_2`` at the
  root, found no branch of the ``clk_core`` tree: one gate, on ``rx_clk``,
  against R22's 39. Commit 0835780 passes the multiplexer at any drive
  strength; R22, whose multiplexer kept its cell, is unchanged by it.
* Run x3b (commit 48a578c): the latest sink came out at 3.024 ns (limit
  3.0 ns) and the SRAM pins of port 2 at +0.124 ns from their offset (100 ps
  allowed). The latest sink's path ran through the ``sg13g2_mux2_1`` (0.28 ns
  from its input to the root buffer). Port 2's SRAM branch was 0.100 ns late
  after the ECO's trim, which could only refit the one delay cell left in
  its chain. Commit a8eda9a puts the wrappers' ``sg13g2_mux2_2`` back after
  the evening (a root cell moves every sink of its clock alike), and lets the
  trim take the top cell out of a chain where the branch is late by more than
  half of that cell's delay; the net that fed it is routed again.

=====  =======  ======  ======  ======  ======  =======  ======  ======  ================
run    commit   mean    latest  skew    rx_clk  hold     setup   hold    idle, mW
                ns      ns      ns      skew    cells    ns      ns      (share)
=====  =======  ======  ======  ======  ======  =======  ======  ======  ================
R22    bf0e06f  2.558   2.819   0.457   0.329   1.25%    +0.19   +0.05   16.80 of 111.55
                                                                         (15.1%)
x3a    0835780  2.591   2.931   0.538   0.310   1.30%    +0.25   +0.05   17.00 of 112.55
                                                                         (15.1%)
x3b    48a578c  2.647   3.024   0.577   0.328   1.27%    +0.22   +0.04   16.50 of 112.55
                                                                         (14.7%)
x3c    a8eda9a  2.586   2.869   0.482   0.202   1.21%    +0.24   +0.05   16.70 of 114.55
                                                                         (14.6%)
=====  =======  ======  ======  ======  ======  =======  ======  ======  ================

Each RTL change gives a new netlist, so x3a and x3b were placed again, and
x3c ran from x3b's placement on. The gates at the branch points came out at
26 over 54 gates in x3a and 36 over 59 in x3b and x3c (R22: 39 over 78).
In x3b every SRAM and capture sink but port 2's SRAM pins lay within 100 ps
of its offset; in x3a and x3c all did.

Where the idle power went
-------------------------

Per instance in the idle windows (the same session script):

==============================  =========  =========
figure, mW                      R22        x3c
==============================  =========  =========
registers (report group)        4.84       4.00
clock group                     7.83       8.31
all clock buffers               7.16       7.48
of them the rx_clk tree         1.36       1.97
buffers behind the copy gates   n/a        0.24
idle standard cells             16.80      16.70
full-load standard cells        111.55     114.55
==============================  =========  =========

The new gates took 0.84 mW off the registers. The clock trees, built again
on a new placement, came out with more ``sg13g2_buf_16`` (249 against 207)
and a larger ``rx_clk`` tree, which took back about half of that in the idle
window and added 2.5 mW at full load. The idle share passes with both
effects; the idle power itself is 0.1 mW under R22's. The power figures are
sums of the report's groups, each given to three digits, so they move in
steps of 0.05 to 0.5 mW.

R23: the closing run
--------------------

R23 is x3c: ``make final`` at 8 threads in a clone at commit a8eda9a, then,
at commit 991b874 (the same code with the specification's text on the new
gates), ``signoff run signoff/tds_core.toml --record`` and ``make
own-checks`` in the same clone.
The sign-off run ended in::

    SIGNOFF PASS tds_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Functional setup is met by 0.242 ns at the slow corner (R22 0.192 ns) and
hold by 0.047 ns over both modes and all corners (R22 0.049 ns); setup in
scan shift reads 0, as since R21 (record "R21"). The flow's own final report
gave +0.240 ns and +0.047 ns. Sign-off's equivalence and RTL checks pass with
the new gates. Full-load power is 129.4 mW at sign-off's corner (R22
126.0 mW), the wire 8,179 mm (R22 7,848 mm) and static IR drop 0.135% of
the supply. The mutants are R15's to R22's draw with the same survivors over
all modules. runs/signoff.csv holds the recorded figures.

The flow's final report against sign-off, in ns (the flow times the slow
and fast corners):

==========  =======  ============  ============  ============  ============
mode        corner   flow setup    sign-off      flow hold     sign-off
                                   setup                       hold
==========  =======  ============  ============  ============  ============
func        slow     +0.240        +0.242        +0.087        +0.086
func        typical  not timed     +1.243        not timed     +0.093
func        fast     +1.767        +1.759        +0.047        +0.047
scan_shift  slow     0.000         0.000         +0.228        +0.227
scan_shift  typical  not timed     0.000         not timed     +0.153
scan_shift  fast     0.000         0.000         +0.074        +0.073
==========  =======  ============  ============  ============  ============

They agree within 8 ps wherever both time.

The own checks at 991b874 all pass, eight of eight: schedule, floorplan,
TopMetal2, scan shift (all 16 chains, with the resets released and held),
four-state, idle power (14.6%, 16.70 of 114.55 mW, 96.2% of flops gated),
views and the view check. The schedule table gives a mean ``clk_core``
latency of 2.586 ns, the latest sink at 2.869 ns (a read-capture flop of port
4 at its planned offset), skew outside the groups of 0.482 ns (``rx_clk``
0.202 ns), every SRAM and capture sink within 100 ps of its offset, and hold
cells at 1.21% of the cell area. The schedule table and both pictures in
``doc/`` come from this build. The tree's aims, a mean of about 2.3 ns and
every sink under 2.8 ns, are still missed, by 0.29 ns and 69 ps, and stand
in the specification's targets as aims; the limits (3.0 ns, 0.6 ns) are met.

The release bars (``signoff run signoff/tds_core.toml --release``), run on
R23's build from a clean clone of commit 6cd313a (R23's code with its
record), gave SIGNOFF PASS with 30 checks, the record check at 24 of 24
(1,556 s): release 1.7. One ``make signoff`` from a clean clone of commit
6cd313a, built from an empty build folder, wrote R23's final DEF byte for
byte, gave SIGNOFF PASS with 30 checks and all 8 own checks, in 2,723 s. The
CI dry run of commit 6cd313a, beside it, passed its ten steps in 2,664 s,
the routed proof's four fault cases among them.
