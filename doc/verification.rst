Verification
============

The testbench ``tb/tds_core_tb.sv`` drives the block from its ports and checks
every link word of every ``clk_core`` cycle after reset against the reference
model ``tb/tds_model_pkg.sv``, which follows the Siberut-TDS interface note. APB
reads of the counters and status are checked against the model too. The time
at which ``clk_core`` performs an APB write is not fixed by the note, so the
model keeps one copy of its state for each possible landing cycle and drops
the copies that the link words and read-backs rule out. A check fails only if
no copy matches.

Runs
----

The sign-off command runs the bench in Verilator, once for each run below. All
twelve take about 13 s together.

==================  ==============================================================
run                 what it covers
==================  ==============================================================
workload            full load, then idle until every store sleeps; throughput,
                    latency and the two power windows
orbit               ORBIT 3564 with ``req_bcr`` on each wrap at L = 8, 100 and 255,
                    hits and requests around each wrap
groups (2 seeds)    all four request positions, ``req_bcr`` with a request, wrong
                    ``req_bcid``, misaligned ``req_bcr``; the second seed with
                    ``rx_clk`` 0.3% fast
first_bcr           the first ``req_bcr`` in each of the four phases
realign             realignments with REALIGNED checked on every frame, a second
                    one inside the window of the first
core_reset          core reset in full traffic, requests and an APB access right
                    after it
rx_reset            rx reset alone in full traffic, core reset with ``rx_clk``
                    stopped
apb                 every register kind and PSLVERR case, accesses during core
                    reset, ``presetn`` during a transfer, ``clk_core`` stopped
reset_lengths       each reset at its minimum length alone and together, after
                    random traffic, swept over FIFO and APB transfers
sleep               ports idle for 256 to 262 and over 300 crossings, then hit
errors              full FIFO on every port, fifth and late hits, PARITY_INJECT,
                    disabled band and port, L and ORBIT changed in traffic
==================  ==============================================================

The workload run gives 4000 frames with data per 1000 crossings and a largest
request to first link word latency of 13 cycles.

Coverage and mutants
--------------------

Measured by the sign-off command at commit ce6473d (the R6 sign-off run at commit
3c4f4e5 passed both checks again):

==================================  ========  ========
figure                              result    bar
==================================  ========  ========
RTL lines covered                   99.7%     90%
RTL branches covered                99.6%     90%
mutants caught, all modules         26 of 30  26
mutants caught, control logic       16 of 20  14
==================================  ========  ========

The surviving mutants, and why no test catches them:

* The charge parity check (``u_window.parity_error``): PARITY_INJECT inverts
  only the first parity bit, so no port-level stimulus makes a charge parity
  error.
* ``pop_valid_q`` of a receiver without its reset: not caught by any run. The
  FIFO handshake may hide it, but this was not analysed.
* The window's ``bus_occupied`` and ``port_occupied`` enables and one framer
  entry gate held at 1: these only open clock gates, so the outputs do not
  change.
* A store's read enable in every phase, ``access_pending`` held at 1 in the
  APB unit, and the first stage of the rx reset synchronizer held at 1. These
  are weaknesses of the bench that are not yet answered.

Own checks
----------

======================  ==============================================================
make target             what it checks
======================  ==============================================================
``xprop``               no control output unknown after reset, four-state, on the RTL
                        and the netlists
``scan-sim``            a pattern through every scan chain of the stitched netlist,
                        each chain's length checked
``power-idle``          idle standard-cell power against full load, flops behind
                        clock gates
``check-floorplan``     utilization, outline, SRAM pairs, keep-outs, pin sides, scan
                        chains, routing layers
``check-tm2``           TopMetal2 spacing against TM2.bR on the GDS
``schedule``            insertion delay, skew, skew-group offsets and hold-buffer area
                        on the routed database
======================  ==============================================================

Each of these checks was seen to fail on a planted fault. The layout and
simulation checks carry their cases in ``check-layout-faults`` and
``sim-check-faults``. The schedule check passed on the database of run R5 and
failed on the same database with the plan of WIN_CAPTURE set to +0.90 ns
(``SCHEDULE_PLAN="WIN_CAPTURE 0.9" make schedule``), naming the group.

On run R6 the own checks give: four-state check, scan shift (16 chains of 820
or 821 flops), floorplan (12 of 12), TopMetal2 spacing (widest strap 4.5 µm)
and idle power (14.3% of full load, 95.0% of flops gated) pass. The schedule
check fails on the latest sink (3.066 ns) and the hold-cell area (2.05%).

The constraints set no slew limit on clock paths, so no own clock-slew check is
needed; the sign-off command holds clock-pin slew to 150 ps at the typical
corner, and R6 gave 111 ps.

Equivalence proofs
------------------

Two proofs compare a netlist with the RTL: ``make equiv`` takes the
synthesized netlist, and ``make equiv-routed`` the netlist written from the
final routed database. Both hold ``scan_en`` and ``test_mode`` low, take the
four clocks as clocks and compare the twelve SRAMs at their pins. The routed
proof takes ``scan_out`` off both sides, because in the layout it carries chain
data. Registers are not paired by name. The proof shows that every power-up
state of the netlist acts as some state of the RTL. Only a proven equivalence
passes. No answer, a time-out or a crash fails the target.

On the database of run R6 (commit 3c4f4e5) the routed proof passed in 34 s
with four threads, of which the checker took 32 s and 1.9 GB. The checker
reports 70,525 instances dropped from the routed netlist and none from the
reference. That count is exactly the fill cells, which have no pins in the
netlist. Every other cell is read through its Liberty function, and a second
run that forbids the checker to drop or guess anything else passed too. The
routed netlist of R6 holds:

===================================  =======  ================
instances                            count    read as
===================================  =======  ================
fill cells (``sg13g2_fill_*``)       70,525   dropped
logic gates                          43,352   logic
buffers and inverters of synthesis   9,878    logic
buffers and inverters of repair      16,871   logic
hold cells                           3,853    logic
clock tree and schedule delays       3,435    logic
tie cells                            4,184    constants
flops, clock gates, lockup latches   13,486   registers
SRAMs                                12       compared at pins
===================================  =======  ================

The classes are counted from the instance names. Repair names its cells
``rebuffer``, ``fanout``, ``load_slew``, ``reset_tree``, ``max_cap``,
``input``, ``output`` and ``remap``, hold repair ``hold<N>``, and the clock
tree holds the ``clkbuf_*``, ``early_*``, ``win_capture_*``, ``sram_clk*`` and
``scan_balance_*`` cells.

Nothing that carries a signal is taken as a wire, so an inversion in a buffer,
a hold cell or the clock tree changes the function that is compared. The fault
cases show it. ``make equiv-routed-faults`` runs the proof once for each case
below, on the routed netlist with one cell changed, and a case passes only when
the proof reports a difference. The cell is found from a register's RTL name,
so the case repeats on every run. On R6:

======  =============================  ==============================================  ===================  ======
case    register                       change                                          difference seen at   time
======  =============================  ==============================================  ===================  ======
gate    ``u_config.response_error``    ``_110199_`` NAND2 made a NOR2                  ``apb_slverr``       80 s
input   ``u_timer.locked_q``           ``_080033_`` NAND2, input B moved to A's net    an SRAM address pin  76 s
hold    ``u_config.apb_slverr``        ``hold133740`` delay cell made an inverter      ``apb_slverr``       73 s
clock   ``u_config.response_error``    ``clkbuf_leaf_0__000770_`` made an inverter     ``apb_ready``        81 s
======  =============================  ==============================================  ===================  ======

Each case ended with a difference, not with no answer, and the checker named
the changed cell as the suspect. The whole target takes about 6 minutes with
the passing proof. We also tried, by hand and outside the target:

* The root buffer of the ``clk_core`` tree (``clkbuf_0__000931_``) made an
  inverter: found, at the SRAM clock pins.
* Both first buffers of the ``pclk`` tree made inverters, which moves every
  APB register to the falling edge: found, at ``apb_ready``.
* The clock gate ``u_config.u_request_gate`` replaced by an AND gate: found,
  at ``apb_slverr``. The same change at ``u_config.u_response_gate`` ended
  with no answer, because the gate's enable then loops through its own clock.
  The target fails on that, as on any other answer but equivalence.
* The scan data input of one flop tied low, as in the scan shift fault case:
  passed (equivalent, 27 s).

The last case is the weakness of the proof. It holds ``scan_en`` and
``test_mode`` low, so nothing that acts only in scan or test mode is proved.
That covers the scan data inputs, the three lockup latches, ``scan_out``, the
test side of the clock multiplexers and the test enables of the clock gates.
The scan shift simulation (``scan-sim``) runs through these paths on the same
netlist. Pulses on clocks and resets and the clock-domain crossings are not
looked for either, and are left to sign-off. The proof reads the netlist that
the layout database writes, so a short or an open in the wires is a matter for
LVS, not for this proof.
