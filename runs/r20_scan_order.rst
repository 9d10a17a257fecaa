R20: scan chains in order of clock arrival, and the runs so1 to so10
====================================================================

Where R19's hold cells go
-------------------------

The schedule table now splits the hold cells by the class of the pins that
they pad, followed through the hold cells after them
(``scripts/clock_schedule.tcl``). On R19's final database (commit 24ccb6a's
build) it reads:

======================  ==========  ==========  =======
endpoint class          functional  scan shift  total
======================  ==========  ==========  =======
flop scan data (SCD)    1343        77          1420
flop data (D)           242         618         860
SRAM pins               303         0           303
output ports            39          125         164
other pins              117         60          177
several classes         66          0           66
======================  ==========  ==========  =======

Almost half of the 2,990 hold cells pad shift steps, and most of those come
from the functional hold repair at the fast corner, which sees the shift
paths because the flow leaves ``scan_en`` free. A measuring script of the
session, not in the repository, traced R19's chains on the routed database
(13,927 shift steps): 1,915 steps go to a flop clocked more than 25 ps later
at the slow corner, and the hold cells on a step grow with that difference.
The scan-shift repair's 618 cells on flop data pins are a different cause
(inputs and crossings timed in shift) that the chain order does not touch.

The step
--------

``flow/scan_order.tcl`` runs in the tree stage, after the schedule and the
scan clock balance and before repair. It traces the chains as stitched by
location, cuts them into runs of one clock domain and one skew group between
the lockup latches (20 runs), and orders each run but its last flop. Only
SCD pins are connected again; 74 buffers that drove only old shift steps go.
The members of each chain, the lockup latches and the chain ends stay, so
the chain lengths, the domain crossings and the ends on no synchronizer's
first stage are those of the stitch.

The runs
--------

Each run is a whole flow at 8 threads (so6 at 4) from R19's synthesis,
judged by the schedule check on the routed, extracted database and by the
flow's own final report. Late steps and shift wire are the tree stage's own
figures: a late step goes to a flop whose arrival is over 40 ps later, each
arrival taken as the midpoint of the fast corner's earliest and the slow
corner's latest on placement wires, and the wire is the Manhattan length of
the steps between flop origins. Hold cells are the
share of cell area; SCD is the count of hold cells that pad scan data pins.

=====  ========  ==============================================  =======  ======  ========  ======  ======  ======  ======  ======  =======
run    commit    order                                           late     wire    hold      SCD     mean    skew    latest  setup   slew
                                                                 steps    mm      cells     cells   ns      ns      sink    ns      fails
=====  ========  ==============================================  =======  ======  ========  ======  ======  ======  ======  ======  =======
R19    e5afdcf   stitched by location                            975      401     1.51%     1420    2.548   0.452   2.824   +0.29   0
so1    19ca676   whole run, 30 ps steps, old place in a step     1347→16  741     1.35%     816     2.627   0.565   3.000   +0.18   1
so2    fa7bfbf   whole run, 40 ps steps, nearest neighbour       975→15   430     1.33%     743     2.600   0.551   2.949   +0.24   1
so3    6f2bbd1   so2, trunk nets at twice the width              1063→16  425     1.31%     643     2.625   0.590   3.010   +0.14   0
so4    6f385fe   150 µm squares, 40 ps steps, nearest neighbour  975→223  334     1.34%     895     2.574   0.475   2.861   +0.25   1
so5    9f84d57   so4, 464 step buffers                           975→223  334     1.32%     865     2.593   0.493   2.886   +0.09   1
so6    1f38180   so4, 39 step buffers (macro drivers)            975→223  334     1.35%     960     2.605   0.511   2.915   +0.07   1
so7    aa9d26d   so6, buffers kept from repair                   975→223  334     1.34%     887     2.560   0.526   2.887   −0.17   1
so10   93732fe   so4, the ECO mends macro input slew             975→223  334     1.34%     895     2.574   0.476   2.862   +0.25   0
=====  ========  ==============================================  =======  ======  ========  ======  ======  ======  ======  ======  =======

so1's late steps count a difference over 30 ps, the others over 40 ps. so10
ran the whole flow again and rebuilt so4's routed database byte for byte; it
differs from so4 only from the ECO on. The slew failure is the same pin in
every run but so3 and so10:
``g_port[3].u_store.u_sram_hi.u_macro/B_ADDR[6]``, 1.15 to 1.54 ns at the
slow corner against 0.60 ns. so3 and so7 also failed the schedule check
(so3: latest sink 3.010 ns; both: an SRAM_CLK sink more than 100 ps from its
offset). so8 (commit d6dcd78) was stopped in the second ECO round and so9
(ff9ae07) in routing, for the reasons below.

What the runs showed
--------------------

* **Hold cells.** Every order cut the hold cells from 1.51% to 1.31 to 1.35%
  of the cell area, and those on scan data pins from 1,420 to 643 to 960.
* **The routed tree moves with the routing.** The tree stage is the same in
  every run but so3 up to the order step, yet the routed trees differ by up to
  0.19 ns at the latest sink. In so2 the trunk net from
  ``clkbuf_2_0__f__000931_`` had the same length on Metal4 and Metal5 as in
  R19 but jogged between them, and its resistance to the next trunk buffer
  rose from 1,040 to 1,313 ohm (the technology LEF gives each cut 20 ohm).
  Routing the trunk at twice the width (so3) did not help. An order over a
  whole run nearly doubled the shift wire (so1) and added long steps on the
  upper layers; the order inside 150 µm squares (so4) keeps the wire under
  the stitch's and gave the tree closest to R19's.
* **One SRAM address pin.** The new order hangs a 211 µm shift step on
  ``g_port[3].u_store.read_addr_q[6]``, whose net also runs 300 µm to the
  SRAM's ``B_ADDR[6]``. Repair buffered the step at its far end, so its wire
  stayed on the flop, and the pin's slew stayed over the limit through every
  later repair. so2's whole sign-off run failed on that pin alone
  (``electrical``; the other 29 checks passed, equivalence, gate simulation,
  crossings and mutants included).
* **Step buffers.** A buffer beside the flop for long steps (so5, so6) was
  taken out again by repair. Kept from repair (so7, so8), it also barred
  repair from the flops' functional nets: setup −0.17 ns after the ECO in so7
  and −1.49 ns at the tree stage in so8. Keeping the step's net instead (so9)
  still left −0.50 ns at the tree stage. These were taken out again.
* **The ECO mends the pin.** The kept design is so4's order, with a step in
  the ECO: a macro input still over its slew limit after repair gets a
  buffer of its own beside its driver, and that net is kept from later
  repair (run so10).

What the order leaves out
-------------------------

* **No head latches.** The plan's latch at each chain head was not built.
  With the latest flops at the heads, the ``scan_in`` paths of so2 carry 33
  buffer and delay cells against R19's 35 (input buffers included; the same
  measuring script), so a latch could save at most those.
* **No lockup latches inside a domain.** After the order, 223 steps at the
  tree stage still go to a flop more than 40 ps later, most where the chain
  passes from one square to the next. A latch per step would cost more area
  than the hold cells that pad them.

R20: the closing run
--------------------

R20 is ``make final``, ``signoff run signoff/tds_core.toml --record`` and
``make own-checks`` from a clean clone of commit 93732fe at 8 threads. Its
final DEF is so10's byte for byte. The sign-off run ended in::

    SIGNOFF PASS tds_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup met by 0.247 ns and hold by 0.041 ns over both modes and all
corners (R19: +0.293 and +0.043 ns), full-load power 125.4 mW at sign-off's
corner (R19 126.1 mW), and 7,802 mm of wire against R19's 7,857 mm. The
mutants are R15's to R19's draw with the same survivors (2, 21, 26 and 30
over all modules, 97 and 109 in control logic). runs/signoff.csv holds the
recorded figures.

Seven of the eight own checks pass. The schedule check reads a mean
``clk_core`` latency of 2.574 ns, skew outside the groups of 0.476 ns
(``rx_clk`` 0.270 ns), SRAM_CLK from −0.520 to −0.462 ns, WIN_CAPTURE from
+0.203 to +0.288 ns, the latest sink at 2.862 ns, and hold cells at 1.34% of
the cell area (functional 0.87%, scan shift 0.48%), 895 of them on scan data
pins against R19's 1,420. The scan shift simulation passes through all 16
chains with the resets released and asserted. Idle power fails at 15.6% of
full load (17.30 of 110.55 mW, typical corner, an estimate; R19 15.7%), with
94.1% of the flops gated, and stays in signoff/pending.

Against R19 the order brings the hold cells under the 1.5% aim and puts most
shift steps from a later-clocked flop to an earlier one, at the cost of
26 ps on the mean latency, 38 ps at the latest sink and 24 ps of skew, within
the spread that re-routing the same tree showed in so1 to so7.

Release 1.4, one ``make signoff`` and the CI dry run
----------------------------------------------------

* The release bars (``signoff run signoff/tds_core.toml --release``) on R20's
  build, from a clean clone of commit cbc7b9d (R20's code with its record):
  ``SIGNOFF PASS tds_core: 30 passed``, record check 24 of 24, 1,270 s. This
  is release 1.4.
* One ``make signoff`` from a clean clone of commit 0d49154 rebuilt R20's
  final DEF byte for byte and gave ``SIGNOFF PASS tds_core: 30 passed``, with
  the record check at 24 of 24, and 7 of the 8 own checks: idle power failed
  at 15.6%, so the command ended with a non-zero status (2,148 s).
* The CI dry run (``env -i PATH=$PATH CI=true bash .ci/run``) on a clean
  clone of commit 0d49154, beside that ``make signoff``: 10 of 10 steps
  passed in 1,681 s.
