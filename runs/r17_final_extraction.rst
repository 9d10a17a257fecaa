R17: the final extraction that sign-off runs; synthesis clock gating tried for idle power
=========================================================================================

R16 left two questions open: the flow's last slack read 50 to 63 ps away from
sign-off's, and idle power stood at 15.7% of full load (limit 15%) after two
attempts. R17 is R16's layout with a new final stage (commit 8c659f1): the
database and DEF as before, an extraction by OpenROAD (the extraction that
sign-off runs, with the same rules file and cut resistances), and the final
reports on that SPEF with the constraints read after it. The stages before it
are R16's, and the final DEF is byte-identical to R16's. Figures are at 8
threads.

Why the flow read other slack than sign-off
-------------------------------------------

Two causes were found on R16's final database, each by timing the same path
in the flow and in sign-off's report.

* The constraints were read before the extraction. ``at_mean_arrival`` picks
  as reference the clock pin at the mean arrival when it is called, so the
  request ports' budget counted from a pin whose arrival on the final wires
  was 2.89 ns, 73 ps after sign-off's 2.817 ns. The worst functional path at
  the slow corner (``req_band[5]`` into ``u_dispatch.band_q[5]``) read 0.30 ns
  in the flow against 0.363 ns in sign-off. Reading the constraints after the
  parasitics alone took the fast-corner setup from 50 ps off to 1 ps off.
* The router's own extraction reads more capacitance than OpenROAD's with the
  same rules and cut resistances: on R16's final DEF, 1,379.5 pF over all nets
  against 1,330.4 pF (+3.7%), the same from the router's database or from the
  DEF. Per net the ratio is 1.00 at the 5th percentile, 1.05 at the median and
  1.15 at the 95th, so no single factor corrects it. On the lane path
  ``g_lane[3].u_lane.active_first_local_q[1]`` to ``peak_q[79]`` every load
  read 1 to 3% higher and the path 71 ps longer, 0.313 ns in the flow
  against 0.375 ns in sign-off. The router's other extraction settings did not
  close the gap (``tools/README.rst``, Notes).

The flow's final slack of each mode and corner (``6_final_slack.txt``, new in
R17) against sign-off's whole run R16 on the same layout:

==========  ======  =====  ========  =========  ========  ==========
mode        corner  check  flow R16  flow R17   sign-off  R17 − s/o
==========  ======  =====  ========  =========  ========  ==========
func        slow    setup  +0.30     +0.373     +0.363    +0.010
func        slow    hold   +0.07     +0.053     +0.053    0.000
func        fast    setup  +1.74     +1.704     +1.691    +0.013
func        fast    hold   +0.05     +0.044     +0.044    0.000
scan_shift  slow    setup  n/a       +6.625     +6.618    +0.007
scan_shift  slow    hold   +0.17     +0.167     +0.149    +0.018
scan_shift  fast    setup  n/a       +8.740     +8.740    0.000
scan_shift  fast    hold   +0.06     +0.061     +0.073    −0.012
==========  ======  =====  ========  =========  ========  ==========

Figures in ns. R16's flow report gave two decimals and no scan-shift setup.
Every figure now agrees within 18 ps, inside the 25 ps aimed at. The rest was
not traced. The flow has no typical corner; sign-off reads +1.195 ns setup and
+0.067 ns hold there in functional mode.

Not done: the ECO rounds still repair on the router's own extraction. Sign-off's
extraction takes 2 min 20 s on one thread against about 5 s, and the two
rounds extract four times (three different layouts), which would add 7 to 9
minutes to every build and to CI. On R16's layout that extraction reads setup about 60 ps
worse than sign-off on the longest paths (the repair is pessimistic there) and
hold up to 16 ps better at the slow corner and 5 ps better at the fast one; the
ECO repairs hold to a 0.10 ns margin.

The schedule table, the power estimate and the views now read the new SPEF.
On it the latest sink is 2.958 ns (R16's table, on the router's extraction:
2.985 ns), the unscheduled ``clk_core`` mean 2.668 ns and its skew 0.479 ns,
``rx_clk`` skew 0.281 ns, SRAM_CLK from −0.540 to −0.487 ns and WIN_CAPTURE
from +0.169 to +0.290 ns against −0.55 and +0.25 ns. Hold cells are 1.58% of
cell area, as before. Idle power is 17.20 of 109.55 mW, 15.7% (typical corner,
an estimate; R16: 17.40 of 110.55 mW).

Idle power: clock gating by synthesis
-------------------------------------

The third attempt at idle power took the registers that run on a free clock
and have an enable in the RTL, and asked synthesis to put clock gates on them
in place of their hold multiplexers: the timer's pointer, crossing number,
orbit, tag history, realignment count, latency and centre (91 bits), the
configuration block's read data and counters (46), the receivers' read
pointers and release counters (84) and the dispatcher's turn (3). In R15's
idle window these 224 registers took 0.785 mW.

Synthesis put in no gate at all. The cause was isolated on a small test case
outside the project: a 16-bit register with an enable got gates,
and none once its clock passed a multiplexer, as ``clk_core``, ``rx_clk`` and
``pclk`` do through the scan clock multiplexers at the root; a buffer or a
clock gate in that place did not stop it, and case analysis on the select did
not help (``tools/README.rst``, Notes, with the settings tried). No layout
was run.

Had it worked, it could have saved at most the 0.785 mW of those registers
and some of their leaf nets, while the timer's share would have fallen at
full load too (its enable is open one cycle in four in both windows): from
R15's figures, about 16.4 to 16.7 mW against about 110 mW, 14.9% to 15.2%.
This bound is an estimate from R15's idle power per instance; the same gates
written into the RTL were not built, because each RTL change draws the sign-off
mutants again (run record "R16") and this one would not have met the limit
with a margin.

The attempts at idle power recorded so far: the receivers' gates (commit
82004cc, run record "Idle power estimate"), which met the limit at four lanes;
the timing copies behind gates (commit e86dc3d, run record "R16"), which met
it at five lanes but failed the mutant bar and were reverted; synthesis
clock gating, which put in no gate; and the gates at the branch heads below.
The limit stays listed in signoff/pending with R17's figure.

Idle power: clock gates at the branch heads (rH1, rH2)
------------------------------------------------------

Gates at the branch points of the tree would shorten what keeps running
while the units sleep. In R15's idle window the free ``clk_core`` and
``rx_clk`` buffers whose branches lead to clock gates alone, with no
register, took 0.97 and 0.49 mW (114 buffers); those that also feed
free-running registers took the other 6.2 mW. A step after the tree
(``flow/gate_hoist.tcl``, commits 0cf49e8 and 3a799df) put a clock gate at
the head of each such branch, opened by the OR of the gates' enables behind
it and by ``scan_en``. Every register keeps its own gate and enable, so it is
clocked in the same cycles as before. The stores' branches were left to the
skew schedule. Both runs are whole flows at 8 threads, with the own power and
schedule checks:

====================================  ============  ============  ============
figure                                R17           rH1           rH2
====================================  ============  ============  ============
gates put in (over gates)             none          46 (125)      62 (123)
idle, mW                              17.20         16.00         16.80
full load, mW                         109.55        108.55        111.55
idle against full load                15.7%         14.7%         15.1%
``clk_core`` mean latency, ns         2.668         2.947         2.746
latest sink, ns (limit 3.0)           2.958         3.263         3.106
skew ``clk_core``, ns                 0.479         0.482         0.562
skew ``rx_clk``, ns (limit 0.6)       0.281         0.318         0.681
hold cells (limit 2%)                 1.58%         2.01%         2.02%
setup, slow, ns (flow)                +0.373        +0.163        +0.245
hold, functional, ns (flow)           +0.044        +0.040        +0.035
====================================  ============  ============  ============

rH1 put each gate in front of the highest buffer of its branch, before the
router evens out the tree. The gates met idle power, but each lengthened its
branch by its own delay, the tree was evened out behind them, and the whole
``clk_core`` tree came out 0.28 ns later: the latest sink (a read-capture flop
of port 5) at 3.263 ns, and more hold cells. rH2 put a gate in place of each
buffer that drives gates alone, after the tree is evened out, so that no
other branch waits for them; it saved less (15.1%) and still made those
branches late (the latest sink an aligner line register at 3.106 ns, and
``rx_clk`` skew 0.681 ns over its 0.6 ns limit). A gate adds no latency only
where its branch is early: at the tree stage, on estimated wires, the latest
register behind each such branch sits 0.16 ns before to 0.21 ns after its
clock's mean, while the gate takes some 0.25 ns, so none qualified once that
was asked (``hoist_lead``). Commit d239368 takes the step out again, and the
flow is R17's.

rH3 (commit 795e51a) tried to give the branches their time back: each gate
went in front of its branch head after the tree was evened out, as in rH1,
and then moved up to an earlier net of the tree by the delay that it had
added, as the schedule moves the SRAM and capture gates. All 46 moved, but
at the tree stage the mean ``clk_core`` arrival rose from 3.095 to 4.767 ns
on estimated wires: a moved gate stays beside its branch, so each hung a
wire of several hundred micrometres on a trunk net (``hoist_0_gate``, for
example, 640 µm from the driver of the net it joined, which then had nine
pins). The run was stopped there and commit 6426eb5 takes it out. Moving the
gates to the trunk as well would put the long wire behind the gate, but the
slow gate would then drive it; that was not tried.

This is a fourth attempt at idle power: gates at the branch points can meet
the limit without a change of the RTL, but only with a tree whose mean
latency is lower by about 0.3 ns than R17's, which is the tree aim (2.3 ns)
that three earlier attempts missed.

One ``make signoff``
--------------------

``make signoff`` at 8 threads, from a clean clone of commit 8c659f1, took
1,892 s. It built the layout (final DEF identical byte for byte to R16's),
ran the sign-off command and the own checks::

    SIGNOFF PASS tds_core: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its record check passed 24 of 24 against R16's figures in runs/signoff.csv,
and its slack, mutants (26 of 30 over all modules, survivors 2, 21, 26 and
30; 18 of 20 in control logic, survivors 97 and 109) and every other figure
are R16's. Seven of the eight own checks passed, the schedule table with the
figures above among them; idle power failed at 15.7%, so the command ended
with a non-zero status. The schedule table and the clock picture in ``doc/``
come from this build.
