Siberut-TDS integration
=======================

``tds_core`` is delivered as one flat hard block in IHP SG13G2. It has a single
supply (VDD and VSS), three functional clocks and a scan clock, and it closes
timing at 160.32 MHz against port budgets that count from the mean clock
arrival at its own registers. Ports, registers and the behaviour at the ports are defined in the Siberut-TDS interface note, and the structure
and clocking in the Siberut-TDS specification.

The views are written by ``make views`` from the final database into the
build's ``views`` folder and checked against each other and against the
design by ``make check-views``. They are never committed. Figures in this note
name the run that made them. Run R24 (commit 7756607) is the closing run: it
is signed off (SIGNOFF PASS, 29 checks) and passes every own check of the
project. Its build passed the release bars and is release 1.9. Release 1.8 was
the build of run x4e (commit 3117cc6), which R24 replaced for its margins (run
record "R24"), release 1.7 that of run R23 (commit a8eda9a), release 1.6 that of run R22 (commit bf0e06f), release 1.5
that of run R21 (commit bea84bd), release 1.4 that of run
R20 (commit 93732fe), release 1.3 that of run R19 (commit e5afdcf), release 1.2 that of run R18 (commit a4f1057), release
1.1 that of run R16 (commit 165288c) and release 1.0 that of run R15 (commit
691540b). R24 mends two reset faults of the RTL (the APB request toggle and
the FIFO read side) and moves the buffer behind a far clock gate beside it;
R23 puts the timer's crossing registers, the aligners' copies of
them and the FIFO read pointers behind clock gates in the RTL, and is placed
again; R22 added clock gates at the branch
points of the tree, each on a branch of the free tree that leads to clock
gates alone, opened by the OR of the enables behind it and by ``scan_en``
(8 in R24); R21 added the scan latches at the chain
heads and at late shift steps; R20 put the scan chains in
order of clock arrival once the tree is built; R19 sized the clock buffers
by their load before the tree is evened out; from run R17 on, the final
parasitics, and so the views' SPEFs, come from the extraction that sign-off
runs, and from R18 on the ECO repairs on it too.

Outline and pins
----------------

In run R24 the die is 1638.72 × 2426.76 µm, with the core 30.24 µm inside each
edge. Signal routing uses Metal1 to Metal5 and the power grid TopMetal1 and
TopMetal2.

Every signal pin is a 0.72 × 0.20 µm shape on the die edge at a pitch of
3.36 µm, a whole number of Metal3 and Metal4 tracks. Pins follow the data flow:

=====  ======  ===============================================================
edge   layer   pins
=====  ======  ===============================================================
west   Metal3  receiver *p* at the height of its SRAM pair (port 0 at the
               south), ``rx_clk`` and ``rx_rst_n`` at mid-height
east   Metal3  link outputs, with ``clk_core`` and ``core_rst_n`` in the middle
south  Metal4  band requests, under the lane column
north  Metal4  APB, then the test ports, ending near the north-east corner
=====  ======  ===============================================================

The position of every pin is in the table "Pin positions as built", which
``make pin-table`` generates from the final DEF. The committed table is that
of run R16; generated again from R19's DEF it is unchanged. The LEF abstract carries the antenna gate and diffusion areas of
each pin.

Supply and power grid
---------------------

VDD and VSS are the only supplies. The SRAM supplies (``VDD!``,
``VDDARRAY!``, ``VSS!``) are joined to them inside the block. The grid has:

* Metal1 followpins of 0.44 µm;
* TopMetal1 vertical straps, 3.0 µm wide at a 60 µm pitch;
* TopMetal2 horizontal straps, 4.5 µm wide at a 60 µm pitch;
* Metal5 straps over the SRAMs, 2.0 µm at a 20 µm pitch, down to their Metal4
  supply bars.

The supply pins are the TopMetal2 straps, VDD and VSS alternating every
30 µm. Their count, positions and extent are in "Pin positions as built". The
straps are kept at 4.5 µm because the kit's TM2.bR asks for 5 µm of spacing
next to wider TopMetal2 lines. The LEF obstructs TopMetal1 and TopMetal2 over
the core, so the top's grid must join the block at the TopMetal2 pins and
must not route other TopMetal2 over it.

Static IR drop is held to 2% of the supply inside the block, with each supply
fed over its TopMetal2 pins. The rest of the chip's drop budget belongs to the
top. R24's sign-off run met the 2% limit at 127.72 mW, the full-load power of
the workload at the typical corner, with a drop of 0.141% of the supply
(1.69 mV on VSS, 0.110% on VDD); the drop figure is not among the recorded
figures.

Clocks and the skew schedule
----------------------------

==============  ==========  ======  ======  ==========================================
clock           period      edge    layer   registers
==============  ==========  ======  ======  ==========================================
``clk_core``    6.237 ns    east    Metal3  core logic and the SRAMs
``rx_clk``      6.237 ns    west    Metal3  receiver inputs, FIFO write sides
``pclk``        25 ns       north   Metal4  APB side of the configuration
``scan_clk``    20 ns       north   Metal4  every register, in scan shift only
==============  ==========  ======  ======  ==========================================

The three functional clocks are asynchronous to each other, and every
crossing between them is inside the block. Each functional clock passes a
root multiplexer (``clock_mux``) that selects ``scan_clk`` while
``test_mode`` is 1.

The top must treat each clock pin as one sink whose insertion delay is the
block's own. Every timing model gives the earliest and latest clock tree
path of each clock pin (``min_clock_tree_path`` and ``max_clock_tree_path``)
at its corner, and ``make check-views`` prints the latest one of each clock at
each corner. To line the block's registers up with its own, the top's tree
reaches the block's clock pin earlier by that latency. The aim is 2.3 ns or
less at the mean of the ``clk_core`` registers and every sink under 2.8 ns,
against a limit of 3.0 ns, each read as the late arrival at the slow corner
with the 5% OCV derate (Siberut-TDS specification, section Clock tree and
skew schedule). In run R24 the mean latency so read is 2.644 ns for
``clk_core``, 1.957 ns for ``rx_clk`` and 0.894 ns for ``pclk``, and the
latest sink is at 2.949 ns, so the block meets the limit with 51 ps to spare
but misses the aim by 0.34 ns at the mean and 0.15 ns at the latest sink (see
the open items below). The models' clock tree paths carry no derate, so a
top that applies its own 5% sees the same late figures.

Inside the block ``clk_core`` runs a planned skew schedule, counted from the
mean arrival at the unscheduled ``clk_core`` registers at the slow corner:

=============  ===========================================  ===============
group          sinks                                        planned offset
=============  ===========================================  ===============
SRAM_CLK       A_CLK and B_CLK of the SRAMs                 −0.55 ns
WIN_CAPTURE    the read-capture flops (``capture_q``)       +0.25 ns
=============  ===========================================  ===============

Each group must lie within 100 ps of its offset. The offsets achieved, the
mean, earliest and latest arrival of each clock and the latest sink are in
"Skew schedule as built", which ``make schedule`` generates from the routed
database. No port register belongs to a group, so the schedule is not seen
at the ports. The timing models include it. In flat timing the block's tree
must be kept as built, with propagated clocks, and its scheduled skew must not
be balanced away.

Port timing
-----------

Every input and output budget counts from the mean clock arrival at the
registers of the port's clock, which the constraints find with
``at_mean_arrival`` once the tree is built. The written mode SDCs carry this as
a ``-reference_pin`` on one register at the mean. The functional constraints
close the block to these budgets:

=================================================  ==========  ============  ============
ports                                              clock       outside, max  outside, min
=================================================  ==========  ============  ============
``hitP_valid``, ``hitP_word``                      rx_clk      2.5 ns        0
``req_*``                                          clk_core    3.1 ns        0
``linkL_word``                                     clk_core    2.5 ns        0
APB inputs (``apb_sel`` to ``apb_wdata``)          pclk        11.0 ns       0
APB outputs (``apb_rdata`` to ``apb_slverr``)      pclk        11.0 ns       0
=================================================  ==========  ============  ============

For an input, "outside, max" is the latest arrival at the pin after the
clock's mean register arrival, and "outside, min" the earliest. For an output
it is the time that the top keeps for itself after the pin. Every clock has
0.19 ns of setup and 0.05 ns of hold uncertainty, delays are derated by 5%
early and late, inputs are driven by ``sg13g2_buf_4`` and outputs load 20 fF.

The resets and the scan ports carry no data in the functional mode that a
clock could time. Each is given an input or output delay of 0 on its clock,
bounded by ``set_max_delay 6.0 -ignore_clock_latency`` to or from every
register, and has no hold check. Inside the block a reset thus reaches every
register within 6.0 ns of its pin, and its assertion lands within one core
cycle.

APB follows APB3 at 40 MHz. ``apb_ready`` stays low for several ``pclk``
cycles while the ``clk_core`` side answers, and the cases that end with
``apb_slverr`` are listed in the Siberut-TDS interface note, section APB
transfers. Each link sends one frame of four 30-bit words per crossing, word 0
after a crossing start (Siberut-TDS interface note, section Frames). An idle
link sends zeros, so the link pins hold still while the block is idle.

Resets
------

``core_rst_n``, ``rx_rst_n`` and ``presetn`` are active low, asserted
asynchronously and released inside the block through a two-stage synchronizer
on their own clock. Each may be asserted alone or with the others, in any
order. The effect of each one alone is defined in the Siberut-TDS interface
note, section Resets, with the minimum lengths:

==============  ======================  ===================================
reset           minimum length          note
==============  ======================  ===================================
``core_rst_n``  8 ``clk_core`` cycles   also empties and stops each FIFO
``rx_rst_n``    8 ``rx_clk`` cycles     receivers and FIFOs only
``presetn``     4 ``pclk`` cycles       APB side only, registers are kept
==============  ======================  ===================================

The lengths count cycles of a running clock, and a clock may be stopped
during any reset. After a core reset, hits are taken again at most 32 cycles
of the slower clock after ``core_rst_n`` and ``rx_rst_n`` have both ended and
both clocks run. An APB transfer whose request reaches ``clk_core`` within 16
cycles after the core reset ends with ``apb_slverr`` and no effect. While ``test_mode`` is 1 the reset synchronizers hold every
reset off.

Scan and test
-------------

Every flop is a scan flop (``sg13g2_sdfrbp_1``) in one of 16 chains, from
``scan_in[i]`` to ``scan_out[i]``. The test ports are static or slow:

==============  ===========================================================
port            use
==============  ===========================================================
``test_mode``   static 1 in test: selects ``scan_clk`` at every clock root
                and holds the resets off
``scan_en``     1 in shift: selects the scan path of every flop, opens every
                clock gate through its test enable and disables the SRAMs
``scan_clk``    shift clock, 20 ns
``scan_in``     chain inputs
``scan_out``    chain outputs, each the last flop of its chain
==============  ===========================================================

In scan shift every data port, scan ports included, has a budget of 8.0 ns
outside and 0 inside against the ``scan_clk`` mean arrival. Each ``scan_in``
goes through its input buffer to a latch near the port
(``scan_lockup_head_<i>``) that is transparent while its clock is high, so
a bit must settle before that latch closes at the falling edge, and may
change again right after the rising edge. In functional operation
``scan_out`` carries no defined value, and the head latches follow
``scan_in`` without effect, since ``scan_en`` at 0 closes the scan data input
of every flop.

Chains are stitched by location after global placement and end on no
synchronizer's first stage. A lockup latch (``sg13g2_dllrq_1``, named
``scan_lockup_*``) stands wherever a chain passes from one clock domain to
another, since the domains keep their own trees in shift too. In R6 one more
stood where a chain enters the WIN_CAPTURE group. Once the clock tree is
built, the flops of each run between latches are put in order of falling
clock arrival inside squares of 150 µm (run record "R20"), so that most shift
steps go to a flop clocked earlier; the order of the flops in a chain is
therefore that of the final netlist, not of placement. Then each chain gets
its head latch, and each step that still goes to a flop clocked over 0.10 ns
later gets a lockup latch (``scan_lockup_late_<n>``, run record "R21"). No
latch adds a bit to a chain. Hold in shift is met at every corner by the
ECO's scan-shift repair. The number of
latches and the chain lengths are read from the scan chain report of the run
that is handed off, the same report from which ``make scan-sim`` checks the
length of every chain. In runs R15 to R24 the chains held 875 or 876 flops.
In R24, 16 head latches and 41 lockup latches at late steps stand in the
chains, besides the three where chains cross a domain or enter a group.

The SRAMs have no test access from the ports. Their BIST inputs are tied off
(``A_BIST_*`` and ``B_BIST_*`` at 0), both ``A_DLY`` and ``B_DLY`` are tied to 1
as the macro's timing needs, port A only writes and port B only reads. Scan
does not reach the SRAM arrays.

Views
-----

The views are written for the functional and scan-shift modes and for three
corners. Each timing model is written in a session with that corner's
Liberty and SPEF alone, from the functional constraints without a driving cell
on the clock ports.

==========================================  ===========================================================
view                                        use
==========================================  ===========================================================
``tds_core.gds``                            layout, for the chip's GDS, DRC and LVS
``tds_core.lef``                            abstract for the top's placement and routing
``tds_core.v``                              routed netlist, for the top netlist and flat timing
``tds_core_pg.v``                           the same with VDD and VSS, for LVS and power-aware tools
``tds_core_slow_1p08V_125C.lib``            functional timing at 1.08 V, 125 C (setup)
``tds_core_typ_1p20V_25C.lib``              functional timing at 1.20 V, 25 C
``tds_core_fast_1p32V_m40C.lib``            functional timing at 1.32 V, −40 C (hold); SRAM at −55 C
``tds_core_<corner>.spef``                  parasitics of each corner, for flat timing
``tds_core_func.sdc``                       functional constraints as timed after the tree
``tds_core_scan_shift.sdc``                 scan-shift constraints as timed after the tree
==========================================  ===========================================================

The typical SPEF is the nominal extraction with the kit's rules, by the same
extraction that sign-off runs (OpenROAD's, from run R17 on). The slow one
scales ground and coupling capacitance by 1.12 and the fast one by 0.88, by
the SPEF's capacitance unit, and keeps the nominal resistance, as sign-off
does; the flow's final report and the schedule table read the same files. The
mode SDCs are written at the slow corner, so their reference pins are the
mean-arrival registers of that corner.

The models cover the functional mode only. Scan shift at the top is timed
flat, from the netlist, a corner's SPEF and the scan-shift SDC. In the models:

* ``scan_en`` and ``test_mode`` are under case analysis and have no arc;
* ``scan_clk`` is not a clock in this mode and has no arc;
* the inputs that no cell reads (in R6 ``apb_wdata[12..14,17..31]``) have no
  arc;
* the resets and ``scan_in`` have setup arcs only, to the clock of the
  registers they reach;
* ``scan_out`` has a clock-to-output arc from the clock of its chain's last
  flop, without the ``set_max_delay`` that bounds it.

The check prints this list for each model, so a change shows at once.

Checks run for this note
------------------------

``make views``, ``make check-views`` and ``make check-views-faults`` were run
on the final database of run R6 with the flow of this note's commit. Every
view check passed, and each of the eleven planted faults (a wrong LEF size, a
pin on the wrong edge, supply pins on the wrong layer, a Liberty pin or arc
missing, a slow model given as the fast one, a SPEF without a net, unscaled
or empty, a port added to the RTL, a missing LEF) failed the item that it
breaks. ``make views`` took about 2.5 minutes at four threads. In runs R11 and
R13, R14, R15 and R16, at five lanes, ``make views`` and ``make check-views`` ran as
own checks of the closing run and passed; the planted faults were not run again there.
On R21's build, with the view check of commit 863c6a6, ``make check-views``
passed and ``make check-views-faults`` gave 12 of 12: the eleven faults above
and a twelfth that opens the gates in front of the head latches, so that
``scan_in`` reaches them in the functional mode without an arc, each failed the
item that it breaks. In the functional models the ``scan_in`` pins carry no
arc, since ``scan_en`` at 0 closes those gates.
On R22's, R23's and R24's builds ``make views`` and ``make check-views`` ran as own
checks of the closing run and passed; the fault cases were not run again
there.
No view was read into a top-level design.

Open items and estimates
------------------------

These are inherited by the top. The block is signed off and its pending list
is empty.

* Idle power is 14.4% of full load on the routed netlist of R24 (16.30 of
  113.55 mW), under the 15% target by about 0.7 mW, an estimate at the
  typical corner. Between placements the clock trees alone moved it by about
  0.5 mW (run record "R23").
* The latest clock sink is 2.949 ns at the slow corner in R24, late arrival
  with the 5% OCV derate, 51 ps inside the 3.0 ns limit
  (``g_port[4].u_store.capture_q[40]``, a read-capture flop 55 ps after its
  planned offset of +0.25 ns, 45 ps inside that group's tolerance), and the
  mean of 2.644 ns is above the 2.3 ns aimed at. The top's tree must allow for
  it.
* In scan shift, sign-off's setup figure is 0: each head latch takes
  ``scan_in`` while it is open and borrows time, which the timer reports as
  met with zero slack. The latches' margin to their closing edge was 0.77 to
  1.51 ns at the slow corner in run sl2 (run record "R21").
* No capture-mode constraints exist. Capture with ``test_mode`` at 1 and
  ``scan_en`` at 0 is not timed.
* The models leave out exceptions given with ``-to`` or ``-through``. The
  ``scan_out`` arcs therefore come without the ``set_max_delay`` and the
  removed hold check that the block's constraints give them, and the top
  times them as plain clock-to-output paths.
* The models carry no derate. Models written with and without the SDC's
  derates were equal on R6's database at the slow corner, so the top's
  ``set_timing_derate`` must cover the block too.
* The views' SPEFs come from the extraction that sign-off runs, on which the
  ECO rounds also repair from R18 on (run records "R17" and "R18"). The
  router's own extraction read 3.7% more net capacitance on R16's layout.
  Sign-off extracts afresh.
