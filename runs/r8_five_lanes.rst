R8 to R13: five lanes, the open band, the tree and the tag broadcast
=====================================================================

These runs take the design from four lanes to five. Every run was built at 8
threads from a clone of the commit named; the figures are the flow's own
reports on parasitics extracted as sign-off extracts them at the slow corner
(the kit's rules with the capacitance raised by 12%).

R8: global routing fails at five lanes
--------------------------------------

R8 (commit 990615d, the five-lane RTL with the R6 flow) failed global routing
with 1,423 gcells over capacity at x 850 to 900 µm, y 900 to 1350 µm. That is
the east mouth of the open band in the middle of the SRAM column, where the
placer had spilled lane logic that then had to cross the store channels. A
partial placement blockage over the open band, at 30% density, made it route.
A hard blockage over the east half of the band moved the congestion to the
west strip, and 50% gave the same result as 30%.

R8 with the blockage routed, but final setup missed by 1.16 ns on SRAM data
inputs. The ECO's hold and slew buffers in front of the SRAM pins were put past
the macros by the legalizer, up to a millimetre from the pins. From global
routing on, a buffer or delay cell between two cells of one SRAM channel now
joins that channel's group before each legalization (commit 24c5061).

R9: the tree and the timer broadcast
------------------------------------

R9 (commit 24c5061) routes with no overflow and no router violations, but setup
misses by 1.01 ns after the ECO:

::

    stage cts          slow setup WNS +0.16   TNS    0.00
    stage 5_groute     slow setup WNS -0.76   TNS  -79.49
    stage 5_route      slow setup WNS -1.19   TNS -468.97
    stage 5_eco_before slow setup WNS -0.72   TNS  -86.87   (extracted)
    stage 6_final      slow setup WNS -1.01   TNS -205.59   hold +0.13 slow, 0.00 fast

Of 1,164 failing endpoints after the ECO, 954 were paths from the timer's
``tag_hist`` registers into the aligner lines of all six ports (worst −1.09
ns), 140 inside the lanes (−0.49 ns) and 26 from the aligners into the store
write data (−0.94 ns). The tag history left the timer as one register driving
0.12 pF across the die (0.84 ns of clock-to-output) ahead of about 25 levels of
logic. Commit 6fe8fa8 gives each aligner a local copy loaded from the timer's
next values, as it already had for the phase and the store pointer. Placed WNS
went from −1.00 to +0.29 ns.

The schedule check on R9 gives a mean unscheduled clk_core latency of 2.594
ns, skew outside the groups of 0.809 ns and the latest sink at 3.191 ns (a
store write register of port 3). SRAM_CLK lies at −0.547 to −0.478 ns against
−0.55 ns, WIN_CAPTURE at +0.180 to +0.447 ns against +0.25 ns. Hold cells are
1.83% of the cell area (functional 1.38%, scan shift 0.45%).

The clock tree
--------------

The extracted latencies of R9 are 0.24 ns later on the mean and up to 0.5 ns
later at the tail than the placement estimates of the same database. The
latest sinks sit behind root branches that cross the SRAM column back and forth:
the tree builder puts its branch points where the geometry asks, and the ones
that fall on a macro are legalized to either side of the 700 µm column, so one
path from the clock mux to a store gate ran 959 → 109 → 952 → 529 µm in x.
Each idea was judged on the tree alone, with placement parasitics at the slow
corner (late rising arrival, unscheduled clk_core registers):

=========================================================  =======  =======  =======
tree                                                       mean     skew     latest
=========================================================  =======  =======  =======
stock tree of R9                                           2.476    0.674    2.860
T1: buffers every 100 µm on long tree wires                3.833    0.893    4.268
T2: levels balanced across gated branches                  2.476    0.674    2.860
T3: own trunk of 8 bands, tree builder on listed nets      3.445    1.169    4.102
T4: stock tree, root replaced by spine and ribs            2.611    0.736    2.999
=========================================================  =======  =======  =======

T2 changed nothing. T3 left every clock gate where placement had put it, since
the tree builder moves gates towards their registers only when it builds the
whole clock, and the gated trees grew from three levels to five. T4 kept the
stock tree below the gates and replaced only the root: a spine of
``sg13g2_buf_16`` up the stores column, halved three times to eight taps at
1.25 to 1.27 ns, with one rib into each region free of macros (receiver strip,
each SRAM channel, stores column, lanes) so that no rib tree spans the SRAM
column. The ribs then stood within 80 ps of each other, but the spine cost
0.9 ns from the mux to the ribs against 0.8 ns for the stock root, and the
lane registers still come two gates deep with a gated tree each. In the full
flow T4's CTS stage missed setup by 7.26 ns on data nets of 0.25 pF, a fault
that was not found, so T4 was dropped. Two earlier attempts, moving the late
clock gates up the stock tree and moving gates and roots one by one, had cost
setup and recovery slack and were taken out as well.

The tree targets (mean near 2.3 ns, skew well under 0.6 ns, every sink under
2.8 ns) are therefore missed with the stock tree, and stand in
signoff/pending with R11's figures.

R10: repeaters pulled into the channels
---------------------------------------

R10 (commit 6fe8fa8) placed with +0.29 ns and met setup after the tree
(+0.12 ns), but the ECO took the extracted WNS from −1.43 to −1.86 ns and left
seven pins over the 2.51 ns slew limit, up to 4.40 ns:

::

    load_slew135857/A    2.51    4.40   -1.89 (VIOLATED)
    load_slew135830/X    2.51    3.67   -1.16 (VIOLATED)

These were repeaters that repair had put along a 2 mm net from port 0's capture
register (SRAM channel 0) to its load in channel 5. The channel rule of R8
moved each repeater whose driver stood in a channel and whose loads lay in one
channel, so the chain folded back into the two channels and the long wire came
back on a ``sg13g2_buf_1``. The rule now applies only where the driver and
every load are in the same channel.

R11: the whole sign-off run at five lanes
-----------------------------------------

R11 is ``make signoff`` from a clean clone of commit 907fdc0 (the local tag
history and the narrowed channel rule, before the scan order work of S1). The
flow's final report read −1.83 ns of setup and −0.03 ns of fast hold. The
sign-off command gave SIGNOFF FAIL with 26 checks passed:

::

    FAIL  slack   setup/func/slow: -1.7224 ns, g_port[3].u_align.store_ptr[2] to
                  g_port[3].u_store.write_data_q[33]; 452 of 28996 endpoints miss
                  recovery/func/slow: -1.2731 ns, u_rx_reset_sync.release_q to
                  g_port[1].u_rx.write_cleared_q/RESET_B; 7 of 12610 endpoints miss
                  hold/func/fast: -0.031768 ns, g_port[3].u_store.read_addr_q[3] to
                  u_sram_lo/B_ADDR[3]; 20 of 28768 endpoints miss
                  hold/scan_shift: -0.141 (slow), -0.176 (typical), -0.217 ns (fast)
    FAIL  electrical  input65270/X 481.9 fF (at most 300), scan_hold20/A 3.299 ns
                  (at most 2.507), SRAM A_ADDR[0] of port 3 0.563 ns (at most 0.476)
    FAIL  mutants  25 of 30 caught (at least 85%), 18 of 20 in control logic
    FAIL  record   R6's figures in runs/signoff.csv

DRC, LVS, antennas, routing, IR drop, power, clocks, SDC, exceptions,
crossings, equivalence and the gate-level bench passed. The own checks passed
but two: the schedule table (latest sink and skew) and idle power, at 15.6% of
full load against 15% (typical corner, an estimate), with 94.1% of the flops
behind clock gates. The flow's −1.83 ns against sign-off's −1.72 ns is within
the 0.11 ns that the flow reads worse at the slow corner.

The worst setup class after the local tag history is the aligner output into
the store's write data and parity (−1.72 ns), then the receiver FIFO read words
into the aligner lines (−1.13 ns), then paths inside the lanes (−0.71 ns). In
the route stage a net from a store capture register to the window of the same
port ran 0.41 pF, after global routing had detoured it round the congested
mouths of SRAM channel 0 (up to 26 wires on 22 tracks at x 863 to 869 µm). The
input buffer of ``hit3_word[1]`` drives a scan-shift hold cell 370 µm away,
which is the electrical miss; S1's rule that puts such cells back on their
endpoint came after this run.

R12: the scan order merged, and taken out again
-----------------------------------------------

R12 is commit 62c3cd0: R11's design with the scan chains stitched again after
the tree in clock order (run S1). Its ECO first stopped with 61 to 98 router
shorts in the full west strip, where the scan-shift hold cells had been put
back on their endpoints, and extraction then kept no parasitics. Starting the
router again on its own wires went from 62 to 79 violations. The ECO now takes
the wires off the nets of each remaining violation and routes them globally
and in detail again, up to three times, and the first such round ended at 0.
The flow's final report read −1.09 ns of setup and +0.10 ns of fast hold, with
hold cells at 1.23% of the cell area.

The sign-off run of R12 was stopped after these checks:

::

    FAIL  equiv      outputs: 1 of 154 outputs differ from the synthesised netlist:
                     link0_word[6]; registers: 49 of 14017 registers' next states differ
    FAIL  gatesim    final/test=workload,seed=1: fails from seed1, seed2, seed3, ones
    FAIL  crossings  stage 1 of 2 (u_rx_reset_sync.stage_q) must feed one flip-flop
                     of its own clock and nothing else, and feeds scan_lockup_73523
    FAIL  sdc, constrained  scan_in[*] has no input budget in the functional mode

R11 passed equiv and gatesim on the same RTL, so the final netlist of R12 does
something else than its RTL, and the scan order stage is the only change. The
cause was not found in the time left, and the merge was reverted (commit
a4c0d3d). The lockups after synchronizer first stages and the head latches on
``scan_in`` are further faults of that stage that the slack check alone had not
shown.

R13: the closing run
--------------------

R13 is ``make final``, ``signoff run signoff/tds_core.toml --record`` and
``make own-checks`` from a clean clone of commit a4c0d3d, which builds the
layout of R11 with the ECO's rip-up step.
It took 2,255 s in all (flow, sign-off and own checks) at 8 threads, with the
CI dry run sharing the machine. The layout is that of R11: every stage report
is the same, and the ECO's rip-up step found no violation to act on.

::

    SIGNOFF FAIL tds_core (not signed off): 26 passed; failed: mutants, slack,
    electrical; not applicable: frozen, rebuilt, levels, faults, record
    own checks: 6 passed, 2 failed (schedule, power-idle)

The failing items are R11's, listed above; the clone still held R6's pending
list, which is why the verdict is FAIL and not OPEN. The schedule table of R13
reads a mean unscheduled ``clk_core`` latency of 2.617 ns, skew outside the
groups of 0.648 ns, the latest sink at 3.061 ns (``g_port[4].u_store.capture_q[61]``),
SRAM_CLK from −0.550 to −0.263 ns and WIN_CAPTURE from +0.183 to +0.443 ns
against −0.55 and +0.25 ns. Hold cells are 1.88% of the cell area, 0.20% of
it from the scan-shift repair. Idle power is 15.6% of full load (typical
corner, an estimate), with 94.1% of the flops gated.

The flow's last report against sign-off, functional mode (the flow does not
report scan shift after the ECO; sign-off reads −0.141, −0.176 and −0.217 ns
of scan-shift hold at the slow, typical and fast corners):

=====================  ==========  ==========  ==========
figure                 flow        sign-off    difference
=====================  ==========  ==========  ==========
setup, slow            −1.83 ns    −1.722 ns   0.11 ns
hold, slow             +0.25 ns    +0.236 ns   0.01 ns
setup, fast            +1.80 ns    +1.740 ns   0.06 ns
hold, fast             −0.03 ns    −0.032 ns   0.00 ns
=====================  ==========  ==========  ==========

Hold agrees within 25 ps. Setup reads 60 to 110 ps worse in the flow than in
sign-off on the same path, more than the 25 ps aimed at; the cause was not
looked into. The flow's report gives slack to 10 ps.

The sign-off command was run once more on R13's build from a clone of commit
1791282, whose pending list holds R13's open items (1,243 s):

::

    SIGNOFF OPEN tds_core (not signed off): 27 passed; open: mutants, slack,
    electrical; not applicable: frozen, rebuilt, levels, faults

The record check passes there against the figures that R13 wrote to
runs/signoff.csv.
