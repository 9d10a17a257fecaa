S1: scan chains in clock order, and scan-shift hold at its cause
================================================================

Before this work, the chains were stitched by location after global
placement, so most shift steps ran between registers whose clock paths part
near the root. Hold repair padded those steps, and in R6 the scan-shift repair
of the ECO still left hold up to 0.20 ns short. On R4's database, 2,349 of the
3,853 hold cells (1.17% of the cell area) fed scan data pins, 1,860 of them
added by functional repair at the fast corner and 489 by the scan-shift
repair.

The chains are now stitched again after the clock tree, in the order of the
tree as built (Specification, section Scan and test). The runs below were made
on the five-lane design at six threads, from the placement of the merge with
main. Each was judged by the sign-off command's slack check alone (``signoff
run signoff/tds_core.toml --only slack``) and by ``make check-floorplan``.

Three causes were found and fixed in turn:

* With each head taken as its chain's first flop, the head latch lost up to
  1.04 ns of the ``scan_in`` budget on a 1.5 mm wire. Heads now lie within
  600 µm of their port, taken from another chain where needed (10 of 16).
* The scan-shift repair cannot see functional setup, and where the rows beside
  an endpoint were full it put its cells up to 1.1 mm away. A hold cell on a
  port 2 FIFO read word then drove 0.15 pF and cost that functional path 2 ns
  (slow setup −1.90 to −2.67 ns). Cells over 50 µm from their endpoint are put
  back on it before the ECO's legalization.
* The ECO buffers early clock leaves, and moved arrivals after the order was
  fixed. On the final database the floorplan check found three plain steps
  0.36 to 0.42 ns later (limit 0.35 ns), and a lockup latch that the early-clock
  step had put on a side branch. Lockup latches are now left out of that step,
  a head that is not its chain's first flop is always followed by a lockup
  latch, and a latch is added 0.10 ns under the limit.

Lines of the sign-off run on the layout before the last fix (commit 0bfb233
with the guard not yet set):

::

    FAIL  slack  35 of 39 items passed
          fail setup/func/slow_1p08V_125C: -0.19959 ns, g_port[5].u_store.u_sram_lo.u_macro/B_DOUT[12]
               to g_port[5].u_store.capture_q[12]; 17 of 28703 endpoints miss, by 0.9392 ns in all
          fail pending/hold/scan_shift/slow_1p08V_125C: nothing fails under the pending row

The last run (commit 31c2da8) passes the floorplan check 13 of 13 and its
fault cases 11 of 11, and the shift simulation of the routed netlist
(``make scan-sim``, resets released and asserted) passes through all 16
chains. Its sign-off slack check:

::

    FAIL  slack  34 of 36 items passed
          fail recovery/func/slow_1p08V_125C: -1.2555 ns, u_rx_reset_sync.release_q to
               g_port[4].u_rx.write_stop_q/RESET_B; 35 of 12442 endpoints miss
          fail setup/func/slow_1p08V_125C: -1.2194 ns, g_port[2].u_rx.read_binary_q[1] to
               g_port[2].u_rx.pop_word_q[2]/D; 429 of 28765 endpoints miss, by 59.35 ns in all

==================================  ================  ==========================
figure                              R6 (four lanes)   S1 (commit 31c2da8)
==================================  ================  ==========================
hold, scan shift, slow              −0.196 ns         +0.218 ns
hold, scan shift, typical           −0.146 ns         +0.109 ns
hold, scan shift, fast              −0.166 ns         +0.043 ns
hold, functional, fast              met               +0.090 ns
setup, functional, slow             met               −1.219 ns
hold cells, all                     3,853, 2.05%      1,867, 1.02%
hold cells, functional              not split         1,377, 0.75%
hold cells, scan shift              not split         490, 0.28%
hold cells on scan data pins        2,349, 1.17%      37, 0.02%
chains                              820 to 821        861 to 867 flops
lockup latches                      3                 88 (2 crossings)
head latches                        none              16
==================================  ================  ==========================

The R6 hold-cell figures by endpoint are those of R4's database, the last
one split that way before this work. The hold cells of S1 by endpoint class
are in ``reports/hold_cells.txt``: of the scan-shift ones, 459 feed flop data
pins (D) of crossings and input ports, which sign-off times in shift because
the flop's D checks carry no condition on its scan enable.

Open after S1:

* Functional setup at the slow corner. The worst endpoints are the port 2
  FIFO read words, behind scan-shift hold cells that the legalizer placed far
  from their endpoint where port 2's rows are full (one moved 600 µm). The
  scan-shift repair does not see functional setup, so it cannot avoid them.
  The run before it missed by 0.20 ns only, on an SRAM read path.
* Recovery of the ``rx_clk`` reset release into the port 4 and 5 receivers,
  over a long buffered net. The run before, with the same flow up to the
  lockup guard, met it.
* The schedule check still fails the latest clock sink (3.122 ns) and the
  skew outside the groups (0.882 ns); the hold cells pass it at 1.03%.
* Only the slack check of sign-off was run, not the whole sign-off.

Taken out again
---------------

The whole sign-off run of R12, which merged this work with the local tag
history of the aligners, failed equiv (49 registers and ``link0_word[6]``
differ from the synthesized netlist) and the gate-level bench on the final
netlist, which R11 without this work passed. It also failed crossings, with
lockup latches after three synchronizer first stages, and the sdc and
constrained checks on the ``scan_in`` ports that now reach the head latches.
The merge was reverted (commit a4c0d3d) and the chains are stitched by place
again, so hold in scan shift is open once more (run record "R8 to R13").
