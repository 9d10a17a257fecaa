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
``check-views``         the hand-off views against each other and the design: LEF
                        outline, pins and supply pins, netlist ports, Liberty pins,
                        corners and arcs, SPEF nets and corner scale
======================  ==============================================================

Each of these checks was seen to fail on a planted fault. The layout,
simulation and view checks carry their cases in ``check-layout-faults``,
``sim-check-faults`` and ``check-views-faults``. The schedule check passed on
the database of run R5 and failed on the same database with the plan of
WIN_CAPTURE set to +0.90 ns (``SCHEDULE_PLAN="WIN_CAPTURE 0.9" make
schedule``), naming the group.

On run R6 the own checks give: four-state check, scan shift (16 chains of 820
or 821 flops), floorplan (12 of 12), TopMetal2 spacing (widest strap 4.5 µm)
and idle power (14.3% of full load, 95.0% of flops gated) pass. The schedule
check fails on the latest sink (3.066 ns) and the hold-cell area (2.05%).
The view check, run on the final database of R6 with the later views flow,
passes all 23 items, and its eleven fault cases each fail the item they
break. Its first run failed the corner scale of the typical SPEF (0.893 of
nominal), because the extraction script had taken ``adjust_rc`` as scaling the
values of the call before it.

The constraints set no slew limit on clock paths, so no own clock-slew check is
needed; the sign-off command holds clock-pin slew to 150 ps at the typical
corner, and R6 gave 111 ps.
