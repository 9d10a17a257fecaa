R21: latches at the chain heads and at late shift steps, and the runs sl1 to sl4
================================================================================

R20 ordered the scan chains by clock arrival but built neither latch of the
plan (specification, section Scan and test): a latch at each chain head,
transparent while the clock is high, and a lockup latch wherever a shift step
still goes to a later clock by more than the hold margin. The runs below
build both in the tree stage (``flow/scan_order.tcl``, after the order and
before repair).

Before the step
---------------

A measuring script of the session, not in the repository, read R20's routed
database at the fast corner in the functional mode. The 16 ``scan_in`` paths
carried 33 buffer and delay cells in front of the head flops, input buffers
included, and the shift steps another 1,412, spread over the chains. A
second session script added one ``sg13g2_dlhq_1`` latch in front of chain
0's head flop, on that flop's leaf net, and read the scan-shift timing:

* ``scan_in`` to the latch is timed against the same rising edge, with the
  latch borrowing time up to its closing edge (slack reported as 0, met), and
  its hold against the falling edge half a period earlier (+10.35 ns at the
  fast corner).
* The latch to the head flop meets hold by 0.15 ns at the fast corner without
  a hold cell: the latch's output changes only after its own clock edge.

The step
--------

* **Head latch.** ``scan_lockup_head_<i>`` (``sg13g2_dlhq_1``), transparent
  while its clock is high, on the leaf net clocked latest among the 16 flops
  of the head flop's domain nearest the port that have room on their leaf
  net (at most 8 loads, the Liberty fanout limit). It stands by the port,
  after the port's input buffer and an AND gate with the scan enable of that
  flop, so that ``scan_in`` reaches nothing while ``scan_en`` is 0.
* **Lockup latch.** ``scan_lockup_late_<n>`` (``sg13g2_dllrq_1``), transparent
  while the source's clock is low, on every shift step to a flop clocked
  more than 0.10 ns later than its source, in the order's measure of arrival
  (the midpoint of the fast corner's earliest and the slow corner's latest
  arrival on placement wires). None follows a synchronizer's first stage,
  which must feed its second stage alone. Where the source's leaf net is
  full, the latch takes the leaf net of the nearest flop of the same run
  clocked no later, and stands by that flop.
* **Legalizing.** The step legalizes the placement itself; a latch that this
  moves more than 40 µm from its place is taken out again, and hold repair
  pads its step.

No latch adds a bit to a chain. The scan shift bench now drives ``scan_in`` a
quarter period after the rising edge, inside the scan-shift input window of
0 to 8 ns; at the falling edge, as before, it raced the head latch's closing
in a simulation without delays.

The runs
--------

Each run is the whole flow at 8 threads from the commit named, from R20's
synthesis and placement, which they leave unchanged. The clock figures come
from the schedule check on the routed, extracted database, hold cells as the
share of cell area, SCD the hold cells that pad scan data pins, and setup
and hold from the flow's final report. sl3 was judged by the sign-off
checks ``clocks`` and ``electrical`` alone; the others by whole sign-off runs.

=====  ========  ========  =======  =====  ======  =====  ======  ======  ======  ======  =====================================
run    commit    latches   hold     SCD    mean    skew   rx_clk  latest  setup   hold    sign-off
                 head/     cells    cells  ns      ns     skew    sink    ns      ns
                 late
=====  ========  ========  =======  =====  ======  =====  ======  ======  ======  ======  =====================================
R20    93732fe   0/0       1.34%    895    2.574   0.476  0.270   2.862   +0.25   +0.04   PASS, 29 checks
sl1    38f9c2b   16/79     1.20%    708    2.609   0.498  0.406   2.907   +0.13   +0.04   FAIL: crossings, slack, clocks,
                                                                                          constrained, sdc, lvs
sl2    8768286   16/78     1.32%    842    2.587   0.570  0.350   2.947   +0.11   +0.03   FAIL: clocks, constrained, sdc
sl3    d6e99c2   16/61     1.40%    837    2.600   0.520  0.249   2.925   +0.18   +0.04   clocks and electrical pass
sl4    bea84bd   16/61     1.31%    855    2.580   0.503  0.246   2.881   +0.29   +0.04   PASS (closing run R21, below)
=====  ========  ========  =======  =====  ======  =====  ======  ======  ======  ======  =====================================

The record check, which compares with R20's recorded figures, failed in sl1
and sl2 as well and is left out of the table.

What the runs showed
--------------------

* **sl1: the head latch beside the head flop.** The head flops lie up to
  2 mm from their ports, and the latch leaves ``scan_in`` only half a period
  less its 8 ns budget: scan-shift setup failed by 1.520 ns at the slow
  corner on ``scan_in[12]``, whose wire took 2.2 ns. Sign-off's crossings
  check found ``scan_in`` reaching the latches in the functional mode
  unlisted, and a lockup latch after a synchronizer's first stage
  (``g_port[5].u_rx.g_write_pointer_sync[3].u_sync.stage_q``). The clock
  slew limit failed at 243 ps on a leaf net of port 5's store, and LVS found
  one short between two signal nets that the router left.
* **sl2: the head latch by the port.** Each head latch stood 44 to 97 µm from
  its port, and 344 µm for ``scan_in[1]``, whose domain (``rx_clk``) has no
  flop nearer. Scan-shift setup passed: each latch keeps 0.77 to 1.51 ns of
  the time that it may borrow (session script at the slow corner). The
  listing of ``scan_in`` as a functional crossing did not satisfy the port
  checks: ``constrained`` wants a clocked port to keep its hold check, and
  ``sdc`` an input budget for it in the functional mode. The clock slew
  failed again, at 357 ps on the same leaf net: the legalizer had put two
  lockup latches 160 µm from it. At the tree stage, 11 lockup latches stood
  over 100 µm from the nearest other load of their leaf net, the farthest
  384 µm.
* **sl3: legalized in the step.** 17 of the 78 lockup latches moved over
  40 µm and were taken out; the clock slew passed.
* **sl4: the gate with the scan enable.** In the functional mode the case
  analysis on ``scan_en`` holds each gate's output at 0, so ``scan_in`` reaches
  nothing there, as it did before the latches, and the crossing listing went.
  The project's view check then asked for arcs that the functional timing
  model rightly lacks; it now passes an input that reaches only gates held
  constant by the mode's case analysis, and a new fault case opens the gates
  and must fail it.

What the latches gave
---------------------

* The ``scan_in`` paths of sl4 hold no delay cell: each has its input buffer
  and the gate in front of the latch, and 0 to 2 repeaters on the wire from
  the latch to the head flop (19 in all); R20's held 33 cells, mostly delay
  cells.
* The hold cells hardly changed: 2,605 cells of 24,429 µm² in sl4 against
  R20's 2,598 of 24,783 µm², so their share fell from 1.34% to 1.31% of the
  cell area mostly because the cell area grew. Those on scan data pins fell
  from 895 to 855, those on flop data pins and output ports rose. The
  latches themselves take 16 × 30.8 µm² at the heads, 16 gates of 9.1 µm²,
  and 61 × 36.3 µm² with their tie cells at the late steps, 2,852 µm² in all,
  more than the hold cells that they saved. The plan's aim for these latches
  was the scan-shift hold at its cause, not area.
* Hold cells on steps to a later clock are not all gone: 2 late steps found
  no leaf net with room, 1 follows a synchronizer's first stage, and 17
  latches were taken out after legalizing.
* The tree moved with the netlist, as in every run since R19: the latest
  sink went from 2.862 to 2.881 ns and the skew from 0.476 to 0.503 ns.

Reading the setup figure
------------------------

With the head latches, the worst setup slack that sign-off reports over both
modes is 0: OpenSTA reports a latch input that borrows time as met with zero
slack, and in scan shift every head latch borrows, since ``scan_in`` arrives
up to 8 ns after the rising edge at the latch's open phase. The figure for the
functional mode, where no latch borrows, is the one that measures the
design's setup margin; the README gives both.

R21: the closing run
--------------------

R21 is sl4: ``make final`` at 8 threads in a clone of commit bea84bd, whose
build folder held sl3's stages (the content stamps left synthesis and
placement as they were and ran the tree stage on), then ``signoff run
signoff/tds_core.toml --record`` and ``make own-checks`` in the same clone. The
sign-off run ended in::

    SIGNOFF PASS tds_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Functional setup is met by 0.290 ns at the slow corner (R20: 0.247 ns), and
hold by 0.044 ns over both modes and all corners (R20: 0.041 ns); setup in
scan shift reads 0 (see above). Full-load power is 126.3 mW at sign-off's
corner (R20 125.4 mW), and the wire 7,870 mm (R20 7,802 mm). The mutants are
R15's to R20's draw with the same survivors. runs/signoff.csv holds the
recorded figures.

The own checks at bea84bd: schedule, floorplan, TopMetal2, scan shift (all 16
chains, with the resets released and held), four-state and the views pass;
idle power fails at 15.8% (17.60 of 111.55 mW, 94.1% of flops gated), and the
view check failed on the ``scan_in`` arcs, which commit 863c6a6 answers (see
sl4 above). On R21's build with that commit, the view check and its fault
cases were run again; the README gives the result.

The release bars (``signoff run signoff/tds_core.toml --release``), run on
R21's build from a clean clone of commit 24f3203 (R21's code with its
record), gave SIGNOFF PASS with 30 checks, the record check at 24 of 24
(1,372 s): release 1.5. One ``make signoff`` from a clean clone of commit
436d3fe, built from an empty build folder, wrote R21's final DEF byte for
byte, gave SIGNOFF PASS with 30 checks and 7 of the 8 own checks (idle power
fails at 15.8%), in 2,035 s. The CI dry run of commit 2e02ad3 passed its ten
steps in 1,913 s beside those runs.

An attempt at the tree's latency: NAND root multiplexers (mx1)
--------------------------------------------------------------

R21's ``clk_core`` reaches the output of its root multiplexer
(``u_core_clock_mux.u_cell``, the kit's ``sg13g2_mux2_2``) 0.503 ns after the
port at the slow corner, 0.32 ns of it in the multiplexer (session script on
R21's extracted database). Commit 8be5843 built each root multiplexer of an
inverter and three ``sg13g2_nand2_2`` gates instead, and ran the whole flow on
R21's code from synthesis (run mx1, 8 threads). The ``clk_core`` root then
came at 0.462 ns (−41 ps), ``rx_clk``'s at 0.349 ns (−42 ps) and ``pclk``'s at
0.306 ns (+31 ps). The new placement gave a different tree, which the gain
did not carry: mean ``clk_core`` latency 2.560 ns (R21 2.580), skew 0.769 ns
(limit 0.6) and the latest sink at 3.146 ns (limit 3.0 ns), a store write
register of port 4. The schedule check failed, sign-off was not run, and
commit 4ae21b2 reverts the change. A root faster by 41 ps does not reach the
aims of about 2.3 ns at the mean and 2.8 ns at the latest sink; the tree
below the root, with two or three clock gates on most branches, holds most
of the latency.
