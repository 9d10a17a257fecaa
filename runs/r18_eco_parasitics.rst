R18: the ECO repairs on the extraction that sign-off runs
=========================================================

R17 gave the flow's final report the parasitics that sign-off uses, but the
two ECO rounds still repaired on the router's own extraction, which reads
3.7% more capacitance (run record "R17"). Commit a4f1057 gives them the same
extraction: before each round's repair the routed database is written as a
DEF and extracted by OpenROAD (``flow/signoff_extract.tcl``, the script that
the final stage runs), and the first round reads the constraints after the
parasitics, so that its port budgets count from the mean arrival on the
routed wires. The reports after each round keep the router's extraction.
The stages up to routing are R17's (the tree and routed databases are byte
for byte the same). The extraction adds about five minutes to a build.

The closing run R18 was made from a clean clone of commit a4f1057 at 8
threads: ``make final``, then ``signoff run signoff/tds_core.toml --record``,
then ``make own-checks``, 1,772 s in all::

    SIGNOFF PASS tds_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The mutant draw and its survivors are R16's (26 of 30 over all modules,
survivors 2, 21, 26 and 30; 18 of 20 in control logic, survivors 97 and
109). Seven of the eight own checks pass; idle power fails at 15.8%.
runs/signoff.csv now holds R18's figures (commit d344ed9).

The flow against sign-off
-------------------------

The flow's final slack (``6_final_slack.txt``) against sign-off's, in ns:

==========  ======  =====  =========  ========  ==========
mode        corner  check  flow R18   sign-off  difference
==========  ======  =====  =========  ========  ==========
func        slow    setup  +0.053     +0.048    +0.005
func        slow    hold   +0.063     +0.062    +0.001
func        fast    setup  +1.588     +1.576    +0.012
func        fast    hold   +0.049     +0.050    −0.001
scan_shift  slow    setup  +6.627     +6.620    +0.007
scan_shift  slow    hold   +0.177     +0.156    +0.021
scan_shift  fast    setup  +8.747     +8.746    +0.001
scan_shift  fast    hold   +0.059     +0.076    −0.017
==========  ======  =====  =========  ========  ==========

Every figure agrees within 21 ps. The flow has no typical corner; sign-off
reads +1.001 ns setup and +0.079 ns hold there in functional mode, and
+0.163 ns hold in scan shift.

R18 against R17
---------------

==================================  ==================  ==================
figure                              R17                 R18
==================================  ==================  ==================
setup, slow (sign-off)              +0.363 ns           +0.048 ns
hold, all modes and corners         +0.044 ns           +0.050 ns
hold cells                          1.58%               1.63%
latest clock sink                   2.958 ns            2.956 ns
``clk_core`` mean and skew          2.668, 0.479 ns     2.668, 0.480 ns
``rx_clk`` skew                     0.281 ns            0.282 ns
SRAM_CLK against −0.55 ns           −0.540 to −0.487    −0.539 to −0.486
WIN_CAPTURE against +0.25 ns        +0.169 to +0.290    +0.169 to +0.287
idle power against full load        15.7%               15.8%
cell area, µm²                      1,860,814           1,861,462
==================================  ==================  ==================

The setup margin shrank on one path, ``req_band[5]`` into
``u_dispatch.band_q[5]``. Its port buffer ``load_slew89677`` leaves the earlier
stages as ``sg13g2_buf_4``. In R17 the second ECO round read the path at
+0.01 ns on the router's extraction, under its 0.05 ns setup margin, and
raised the buffer to ``sg13g2_buf_8`` (+0.363 ns in sign-off). In R18 it
reads +0.05 ns on sign-off's extraction and leaves it. The margin of R17
came from the extractor's pessimism; R18's +0.048 ns is what the flow's own
margin asks for. The ECO also put in about 130 more hold cells (3,348
against 3,219; the data paths are faster on the smaller capacitance), still
well under the 2% limit.

Release
-------

``signoff run signoff/tds_core.toml --release`` on R18's build, from a clean
clone of commit d344ed9 (R18's code with its record in runs/signoff.csv),
took 1,086 s and gave::

    SIGNOFF PASS tds_core: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its record check compared the run's figures with R18's record and passed 24
of 24. This build is release 1.2.

The schedule table, the clock picture and the layout picture in ``doc/`` come
from R18's build (``make schedule``, ``make clock-picture`` and ``make image``
after the record was committed); the pin table generated from R18's DEF is
unchanged from R16's.

One ``make signoff`` and CI
---------------------------

``make signoff`` at 8 threads, from a clean clone of commit 1509a03 (R18's
code with its record and documents), took 1,874 s. It rebuilt R18's final
DEF byte for byte, and the sign-off command gave::

    SIGNOFF PASS tds_core: 30 passed; not applicable: frozen, rebuilt, levels, faults

with the record check at 24 of 24. Seven of the eight own checks passed;
idle power failed at 15.8%, so the command ended with a non-zero status.

``.ci/run`` from a clean clone of commit 1509a03 with an empty environment,
beside that run, passed all ten steps in 1,466 s.
