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
twelve take about 14 s together (``rtl_simulation_s`` 14.2 at commit 4a1d675),
and twelve is the most that sign-off takes.

==================  ==============================================================
run                 what it covers
==================  ==============================================================
workload            full load, then idle until every store sleeps; throughput,
                    latency and the two power windows; lane use (below)
orbit               ORBIT 3564 with ``req_bcr`` on each wrap at L = 8, 100 and 255,
                    hits and requests around each wrap
groups (2 seeds)    all four request positions, ``req_bcr`` with a request, wrong
                    ``req_bcid``, misaligned ``req_bcr``; groups of four starting
                    at each of the five lanes (below); the second seed with
                    ``rx_clk`` 0.3% fast
first_bcr           the first ``req_bcr`` in each of the four phases
realign             realignments with REALIGNED checked on every frame, a second
                    one inside the window of the first
core_reset          core reset in full traffic, requests and an APB access right
                    after it
rx_reset            rx reset alone in full traffic, with the FIFO reopening edge
                    probed on every port after each of three rx resets (below),
                    core reset with ``rx_clk`` stopped
apb                 every register kind and PSLVERR case, accesses during core
                    reset, ``presetn`` during a transfer, ``clk_core`` stopped;
                    events counted after COUNTER_CLEAR with no transfer between
reset_lengths       each reset at its minimum length alone and together, after
                    random traffic, swept over FIFO and APB transfers
sleep               ports idle for 256 to 262 and over 300 crossings, then hit
errors              full FIFO on every port, fifth and late hits, PARITY_INJECT,
                    disabled band and port, L and ORBIT changed in traffic
==================  ==============================================================

The workload run gives 4000 frames with data per 1000 crossings
(``FIGURE bands_per_kcrossing``) and a largest request to first link word
latency of 13 cycles (``FIGURE request_latency_cycles``), at commit 4a1d675.

Lanes
~~~~~

Since commit a736b7d the block has five lanes, taken in turn from the lane after
the last one that took a request, and the framer queues a group's results by
their rank in the group, so the *n*-th request of a group still goes out on link
*n*. The model predicts the lane of each request from the lane pointer (a
request whose band is enabled takes the first free lane from the pointer on, and
the pointer moves past it); the link words it expects depend on the rank alone,
and every link word of every cycle is still compared. The lanes are not seen at
the ports, and the sign-off rules keep the bench out of the design (no
hierarchical probe: the bench also runs on flat netlists), so the model counts,
over the groups whose first frame words matched the links, the requests of each
lane, the lanes at which groups of four started, and the groups whose lanes
wrapped from lane 4 to lane 0, where lane order differs from rank order and the
rank queueing decides the links. The workload run and both groups runs fail
unless all five lanes carried checked requests, some group was reordered and
groups of four started at each of the five lanes, and print:

==================  ===========  ===========  ===========
figure              workload     groups 1     groups 2
==================  ===========  ===========  ===========
lanes_used          5            5            5
group_start_lanes   5            5            5
reordered_groups    558          187          189
==================  ===========  ===========  ===========

That these counts are true of the design, and not only of the model, is shown
by ``make bench-faults`` (Own checks): a wrong result from any one lane, a wrong
first result of a group served by any one lane, and a framer that queues in
lane order all fail the groups run on a link word. A lane pointer that never
moves is not seen: lanes 0 to 3 then serve every group, and the links carry the
same frames.

FIFO reopening after an rx reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The note bounds the reopening of the FIFOs by 32 cycles. The rx_reset run checks
the exact edge that the specification's structure gives, counting from the first
``rx_clk`` edge after ``rx_rst_n`` rises as edge 1, with ``clk_core`` running:
release by the two-stage synchronizer at edge 2, the four-cycle release count at
edges 3 to 6, the stop flag down at edge 7, its two-flop synchronizer at edges 8
and 9 and the hold register at edge 10. The hit sampled at edge 10 is the first
taken and the one sampled at edge 9 is lost. After each of the three rx resets
every port gets both, on strips that a band reads and no other hit of the port
touches nearby, so a lost hit that is taken, or a taken hit that is lost, shows
in a MASK bit. A release through one stage or through three fails the run.
This is stricter than the note: a change of the handshake's timing that the
note allows fails it too, and then moves ``REOPEN_EDGE`` in the bench.

Known RTL fault: requests around the first req_bcr
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The note leaves undefined the results of requests sampled from edge *b* − 11 up
to the crossing start *L* + 3 crossings after *b* + 4, and the twelve runs send
none there. With ``+undefined_requests`` the bench goes on sending them, checks
no link word before the frames of the first group after that window, and reads
no counters; every later frame must still be right. It is not, while every
crossing brings four results: the framer queue keeps extra results from the
lengthened crossing, and all later frames stay late.

* First ``req_bcr`` at phase 1 or 2: phase 1 comes twice in the lengthened
  crossing, each finishing lane loads its result twice and the queue stays one
  crossing behind. This was so at N_LANES = 4 already.
* At phase 3, new with commit a736b7d: the lengthened crossing has up to seven
  lookups, five of them now find a lane, and the fifth result shifts every later
  frame by one link.
* At phase 0 the crossing is not lengthened, and the frames are right.

Since commit 5acafbb the edge at which the first ``req_bcr`` sets the phase
drops the lanes' requests, the rank count and the framer queue, and all three
runs pass. Two of them (groups seed 2, first_bcr) are now sign-off bench runs,
and ``make bench-undefined`` runs all three; the runs are listed in
``tests/bench_runs.txt``. Before the fix the three runs failed, as described
above.

Coverage and mutants
--------------------

Measured by the sign-off command at commit 4a1d675, with the RTL of commit
a736b7d (five lanes):

==================================  ========  ========
figure                              result    bar
==================================  ========  ========
RTL lines covered                   99.7%     90%
RTL branches covered                99.6%     90%
mutants caught, all modules         25 of 30  26
mutants caught, control logic       17 of 20  14
==================================  ========  ========

The lines and branches left are the saturation of an event counter at 0xFFFF
(``rtl/event_counter.sv``:39), which needs 65,536 events. The all-modules bar is
not met, and no test at the ports can meet it with this draw: a736b7d moved the
draw, which adds survivor 32 below, and each of the five survivors of that draw
is shown below to change no port, or none while the resets keep to their
minimum lengths. At a736b7d itself, before the tests of this note, the draw gave
25 of 30 and 16 of 20; the stronger apb run caught mutant 99. The draw and the
design were not changed.

The surviving mutants, by number in ``mutants/mutants.csv``, and why no test
catches them:

* 3, the charge parity check (``u_window.parity_error``) stuck at 0: a charge
  parity error cannot be made at the ports. PARITY_INJECT inverts only the first
  parity bit (valid and strip), the aligner computes both parity bits from the
  hit word, and a store reads only lines written since reset, so no stored hit
  ever has a wrong charge parity.
* 21, ``pop_valid_q`` of receiver 4 without its reset: the register is clocked in
  every cycle with ``read_take``, which is 0 after the third edge of any core
  reset (the stop flag is set at once, passes two flops and sets the read hold),
  so the register is 0 after the fourth. A core reset runs at least eight
  ``clk_core`` cycles, so it is 0 well before the reset ends, as it would be with
  its reset, and the aligner, which alone reads it, is held in reset meanwhile.
  Only a core reset shorter than the minimum could show it.
* 26, the window's ``bus_occupied`` term dropped from the bus clock gate: the bus
  register only ever holds hits that the window registers also hold (slot *q*
  taken from them in phase *q*, slot 0 at the crossing start from the values that
  they load at the same edge), so while the bus holds a hit ``port_occupied`` is
  set and the gate is open anyway.
* 29, ``port_occupied`` of port 0 held at 1: this only opens the port's and the
  bus's clock gates. With a sleeping, empty port the registers then load the
  zeros they hold.
* 32, ``result_rank_q`` of lane 3 without its reset (new with a736b7d): the rank
  register loads with the same enable that raises ``result_valid``, and the
  framer reads a lane's rank only while its ``result_valid`` is 1.
* 97, a store's read enable in every phase: the SRAM is then read at E2, E3 and
  E0 too, but the capture registers load only at E2, from the E1 read (the
  macro's read data changes after the edge), and nothing else reads it. Only the
  SRAM activity differs, which the bench cannot see; ``bench-faults`` plants
  this fault and the workload run passes.
* 107, the gate of framer entry 5 held open: the entry then loads zeros in every
  cycle in which it is not written. An entry is popped at the crossing start
  after the one at which it was pushed, since at most four results come in a
  crossing and four links take them, so it is never zeroed before its pop. Only
  the lengthened crossing of the first ``req_bcr`` brings five results, whose
  frames are undefined.
* 109, the lane pointer never moving (``lane_free`` stuck at 0 in the logic of
  ``turn_next``; new with a736b7d): lanes 0 to 3 then serve every group in rank
  order, and the framer sends the same frames. Outside the lengthened crossing
  of the first ``req_bcr`` no port depends on which lane serves a request.
  ``bench-faults`` plants it and the groups run passes.

Of the survivors that the earlier note left open, the first stage of the rx
reset synchronizer held at 1 is no longer drawn; the rx_reset run now catches it
(``bench-faults``, case rx_sync_one). ``access_pending`` held at 1 is caught by
the apb run (mutant 99).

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
                        chains and their order by clock arrival, routing layers
``check-tm2``           TopMetal2 spacing against TM2.bR on the GDS
``schedule``            insertion delay, skew, skew-group offsets and hold-buffer area
                        on the routed database
``bench-faults``        the bench on copies of the RTL with planted faults: a wrong
                        result from each lane, a wrong first result of a group from
                        each lane, lane-order queueing, an rx reset release through
                        one or three stages and a write performed in every cycle
                        must fail their runs; a fixed lane pointer and a store read
                        in every phase must pass (not seen at the ports)
``bench-undefined``     requests around the first ``req_bcr``, above; failed on
                        the RTL of a736b7d, passes since 5acafbb
``check-views``         the hand-off views against each other and the design: LEF
                        outline, pins and supply pins, netlist ports, Liberty pins,
                        corners and arcs, SPEF nets and corner scale
======================  ==============================================================

The layout checks and ``scan-sim`` read the database of the stage that
``CHECK_STAGE`` names (``6_final`` unless given), never the newest file in the
build folder, so a database left from an older run is not judged in place of
the one asked for. The scan order is judged from the clock tree on. On a
database without a tree it fails, as does any check that cannot run.

Each of these checks was seen to fail on a planted fault. The layout,
simulation and view checks carry their cases in ``check-layout-faults``,
``sim-check-faults`` and ``check-views-faults``. ``bench-faults`` is itself the
list of the bench's planted faults, and ``bench-undefined`` failed on the RTL of
a736b7d. The schedule check passed on the database of run R5 and failed on the
same database with the plan of WIN_CAPTURE set to +0.90 ns
(``SCHEDULE_PLAN="WIN_CAPTURE 0.9" make schedule``), naming the group.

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
