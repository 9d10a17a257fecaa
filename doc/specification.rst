Siberut-TDS specification
=========================

Siberut-TDS is the digital core of a strip-chamber trigger data serializer in
IHP SG13G2. Six port receivers write hits into a hit store of twelve two-port
SRAMs. Every bunch crossing the store is read at the programmed latency into a
three-crossing window. Four band lanes search the window for the strips of
requested bands, and a framer sends the results on four 30-bit links. The block
runs at 160.32 MHz (6.237 ns), four cycles per crossing, and is built flat as
one level named ``tds_core``.

What is seen at the ports and registers is defined in the Siberut-TDS
interface note. This document gives the structure, the timing inside a
crossing, the clocking and the floorplan.

Units
-----

====================  =========  ==============  =====================================================
unit                  instances  clock           function
====================  =========  ==============  =====================================================
``hit_receiver``      6          rx_clk, core    input register, 8-entry Gray-pointer FIFO, drop count
``hit_aligner``       6          core            eight crossing lines of four hits, tag resolution
``hit_store``         6          core            two SRAMs, line write, line read, read capture, sleep
``window``            1          core            three crossings of six ports, quarter bus
``crossing_timer``    1          core            phase, store pointer, crossing number, centre number
``request_dispatch``  1          core            request register, 128-entry band table, lane choice
``band_lane``         N_LANES    core            pending and active request, match, peak, code
``link_framer``       1          core            8-entry result queue, CRC, four link outputs
``apb_config``        1          pclk, core      APB3 slave, handshake, registers, counters
wrappers                                         ``sram_2p_256x32``, ``clock_gate``, ``clock_mux``,
                                                 ``sync_2ff``, ``reset_sync``
====================  =========  ==============  =====================================================

N_LANES is 5, the value of the range 2 to 5 that brings the cell count
nearest the planned size. Four requests per crossing need four lanes, so in
every crossing one lane is free. The dispatcher takes the lanes in turn, so
the free lane moves on by one lane in each full crossing and every lane
carries requests.

Timing inside a crossing
------------------------

The phase counter runs 0, 1, 2, 3. Edge E\ *n* is the edge at which the phase
becomes *n*, so E0 is a crossing start. "In phase *n*" means in the cycle after
E\ *n*. The store pointer *c* (8 bits) and the crossing number (12 bits) change
at E0.

``crossing_timer``

* The phase resets to 3 and the store pointer to 255, so the first edge out of
  reset is a crossing start with pointer 0. The crossing number resets to 4095,
  which wraps to 0 at that edge.
* ``bcr_q`` is the registered ``req_bcr``. The first one after reset, in any
  phase, sets the next phase to 1. A later one is accepted only in phase 0.
  An accepted one gives the next crossing number 0. If that number would not
  have been 0, ``ev_realign`` pulses and a realignment count is loaded with
  *L* + 2 at the crossing start that gives number 0. The count falls by one at
  each later crossing start, and ``realign_flag`` is 1 while it is not zero. A
  refused one pulses ``ev_misaligned_bcr``.
* ``tag_hist`` holds the low three bits of the crossing numbers of crossings
  *c* to *c* − 6, element *k* at bits [3*k* + 2 : 3*k*], with a valid bit for
  each element. The valid bits reset to 0, so that in the first crossings
  after reset a tag resolves only against crossings since the reset.
* The active latency *L* is loaded from its register at E3, and
  ``window_clear`` is then 1 in phase 3 if *L* changed. The active ORBIT is
  loaded at E0 and serves both the wrap and the centre number of that
  crossing. ``centre_bcn`` is (crossing number − *L* − 2) modulo ORBIT,
  registered at E1 and valid from phase 1.

``hit_aligner``

* A hit popped in any phase is resolved against ``tag_hist`` to line
  (*c* − *k*) mod 8, *k* the smallest of 0 to 6 whose tag matches, and placed
  in the next free of the line's four slots at the following edge.
* In phase 0 the aligner presents line (*c* − 7) mod 8 as ``line_data`` (four
  stored slots of 16 bits in the format below, slot *s* at bits
  [16*s* + 15 : 16*s*]) and clears that line at E1. No hit can target it in
  that cycle.

A stored slot holds one hit:

=======  ==========================================================
bits     field
=======  ==========================================================
[15]     valid
[14:8]   strip
[7:2]    charge
[1]      parity over valid and strip, the XOR of bits [15:8]
[0]      parity over charge, the XOR of bits [7:2]
=======  ==========================================================

An empty slot is all zero, so its parity bits are 0 and it passes the check
like a hit. A valid bit that an upset flips either way therefore breaks the
first parity.

``hit_store``

* Write: at E1 the write registers take ``line_data`` and address
  (*c* − 7) mod 256. The SRAM A port writes at E2. PARITY_INJECT inverts the first
  parity bit of each valid slot at E1.
* Read: in phase 3 the store computes address (*c* + 1 − *L*) mod 256 for the
  next crossing and loads the read registers at E0. The SRAM B port reads at
  E1 and the WIN_CAPTURE registers take the data at E2. A read of an address
  not written since reset, or by a sleeping store, is skipped and captures
  zero.
* Written count: lines written since reset, saturating at 256. The read is
  done when the count is at least *L* − 7.
* Sleep: a count of empty lines written in a row, cleared by a non-empty line
  and by every ``hit_placed``. The store sleeps when the count reaches 256,
  unless ``hit_placed`` is 1 in that cycle, and wakes at the next
  ``hit_placed``.
* The SRAMs are never enabled while ``scan_en`` is 1.

``window``

* At E0 the three crossings shift: the newest takes the capture registers
  after the parity check, or every slot is emptied when ``window_clear`` is 1.
  A port whose store sleeps shifts in empty hits.
* The check covers every slot read back, valid or not. A slot whose bit 1 is
  not the XOR of bits [15:8], or whose bit 0 is not the XOR of bits [7:2],
  enters the window empty. A port with at least one such slot raises its
  PARITY event once at that E0, unless ``window_clear`` is 1 or its store
  sleeps.
* The bus register holds slot *q* of the 18 held hits (3 crossings × 6 ports,
  14 bits each: valid, strip, charge) in phase *q*. Slot 0 is therefore taken
  at E0 from the values being shifted in. Hit (crossing *j*, port *p*) is at
  bits [14(6*j* + *p*) + 13 : 14(6*j* + *p*)], *j* = 0 newest, 1 centre,
  2 oldest.

``request_dispatch``

* Input registers take the request pins at every edge. In the cycle after, the
  band table is read and the request is written to the pending register of the
  next free lane in turn at the next edge. The turn starts at the lane after the
  last one that took a request, wrapping from lane 4 to lane 0, and resets to
  lane 0.
* The lookups in phases 0 to 3 form a request group. Each request that takes
  a lane carries its rank in the group, the number of requests of the same
  group that took a lane before it (0 to 3). At full load group 0 goes to
  lanes 0 to 3, group 1 to lanes 4, 0, 1 and 2, and so on.

The edge at which the first ``req_bcr`` after a core reset sets the phase
drops the requests in the lanes (pending, active and finishing), the
dispatcher's rank count and the framer queue. Their results are undefined, and
kept they could be finished twice in the lengthened crossing, which left the
queue a crossing or a link behind for good.

``band_lane``

* A lane is free when its pending register is empty or the phase is 0. At E1
  the pending request moves to the active register, and the active one to the
  finishing register. The rank moves with the request into the result
  register.
* The lane input register takes the bus every cycle, so it holds slot *q* in
  phase *q* + 1. The lane compares slots 0 to 3 in phases 1, 2, 3 and 0 and
  updates the 16 peaks and the mask at the end of each. Phase 1 starts the
  peaks afresh.
* MISMATCH and REALIGNED are decided in phase 1 from ``centre_bcn`` and
  ``realign_flag``.
* The result register takes the finishing header, the mask and the codes at
  E2, and ``result_valid`` is 1 in phase 2.

``link_framer``

* Results are pushed at E3 with their CRC, in rank order. A result's slot
  counts the results of the same cycle with a lower rank, and results of equal
  rank, which occur only while the first ``req_bcr`` sets the phase, follow
  lane order. Up to five results fit in one push, and at most four arrive in a
  crossing. At E0 up to four frames are popped, oldest first, link *n* taking
  the *n*-th, so the *n*-th request of a group goes out on link *n* whichever
  lane served it. The link register takes word 0 at E0 and words 1 to 3 at E1
  to E3. A link with no frame takes zeros.

Request to first link word
~~~~~~~~~~~~~~~~~~~~~~~~~~

For a request group sampled at E0 to E3 of crossing *g*:

==========================================  ===================  ======
step                                        edge                 cycles
==========================================  ===================  ======
request input register                      E0 to E3 of *g*      1
table lookup and pending register           E1 of *g* to E0      1
wait for the lane start                                          0 to 3
pending to active                           E1 of *g* + 1        1
match and peak over four slots              E2 to E1             4
code, mask and result register              E2 of *g* + 2        1
framer queue and CRC                        E3 of *g* + 2        1
link output register                        E0 of *g* + 3        1
request to first link word                                       10 to 13
==========================================  ===================  ======

The plan's latency table counted 9 to 12 cycles. The move from the pending to
the active register is a cycle of its own, because the four requests of a group
must start together, so the figure is 10 to 13, within the limit of 13. The
lane turn, the rank and the rank-ordered push add no register stage, and none
may be added to this path.

Clocks and modes
----------------

=============  ==========  ===========  ==============================================
clock          period      enters       registers
=============  ==========  ===========  ==============================================
``clk_core``   6.237 ns    east edge    all core logic and the SRAMs
``rx_clk``     6.237 ns    west edge    receiver input registers and FIFO write sides
``pclk``       25 ns       north edge   APB side of ``apb_config``
``scan_clk``   20 ns       north edge   every register, in scan shift only
=============  ==========  ===========  ==============================================

The three functional clocks are asynchronous to each other. The crossings
are:

* the six hit FIFOs (4-bit Gray pointers and two-flop synchronizers in both
  directions), their Gray drop counts, and the stop flags of the FIFO reset
  handshake;
* the APB handshake, a request toggle into ``clk_core`` and an acknowledge
  back, with the payload and the response held stable while the other side
  samples them;
* the three reset inputs, each released through ``reset_sync`` on its own
  clock.

Each crossing is constrained by a ``set_max_delay`` of at most 6.0 ns, with the
hold check removed, so the synchronizer sees the sampled value within a cycle.

There are two modes. In ``func``, ``test_mode`` and ``scan_en`` are 0. In
``scan_shift`` both are 1, a ``clock_mux`` at each clock root selects
``scan_clk``, every clock gate is held open through its test enable, and the
reset synchronizers hold their outputs inactive. There are no divided or
generated clocks, because the crossing rate is an enable that is active one
cycle in four.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and released
through ``reset_sync``. The FIFO reset handshake is the one exception to
asynchronous assertion. The write side of each FIFO, whose registers feed the
``clk_core`` side directly, is cleared synchronously on a synchronized copy of
``rx_rst_n``. An asynchronous assertion could change a write pointer or a FIFO
word while the read side samples it. Each side sets a stop flag at once on its
own reset and publishes it to the other side. A side clears its pointers only
while it is stopped and sees the other side stopped, and lowers its flag only
after its reset has been released for four of its cycles and the other side has
acknowledged. Each side stops taking words as soon as either stop flag leaves
its synchronizer, because a pointer that moved just before a reset leaves its
own synchronizer at the same edge.

``presetn`` does not reset the APB request toggle and payload registers.
Setting the toggle back while ``clk_core`` runs would start or finish a
transfer that the other side did not ask for. The core reset clears the toggle
at once, with the acknowledge toggle and the request synchronizer, and asserts
the ``pclk`` side's synchronized copy of itself, so no clear can reach the
toggle after the ``clk_core`` logic has left reset, even from a ``pclk`` that
stopped inside the reset. No transfer starts until that copy shows the core up,
so the toggle holds 0 while its reset is released. For 16 cycles after the
core reset, the ``clk_core`` side answers any toggle change with an error and
no effect. After ``presetn`` or a timeout, the APB side answers with
PSLVERR until the acknowledge matches its toggle. The response registers on the
``clk_core`` side have no reset, because they are read only after an answer.

The minimum reset lengths are 8 cycles of ``clk_core``, 8 of ``rx_clk`` and 4
of ``pclk``. The longest handshake that a reset must clear is the FIFO stop,
two synchronizer stages into the other clock and two back, plus the four-cycle
release count, which the handshake waits for by itself. A reset of 8 cycles
covers the two-stage release synchronizer with margin, and a stopped clock only
delays the restart.

Clock tree and skew schedule
----------------------------

``clk_core`` enters at the middle of the east edge and runs on a trunk to the
die centre. Root-level gates with test enable (one for each lane, port store,
the window, the dispatcher, the framer and the configuration) stop idle units.
Leaf gates cover registers that share an enable: aligner lines, FIFO entries,
band table rows and lane registers. The timer's crossing registers (store
pointer, crossing number, orbit, tag history, tag valid bits and realignment
count) sit behind a gate opened at a crossing start, the only cycle in which
they load, and each aligner's copies of the store pointer, tag history and tag
valid bits behind a gate opened in the same cycle. Each FIFO's read pointer
sits behind a gate opened when it is cleared or takes a word. The target is at least 90% of the flops
behind a gate.

The schedule counts from the mean arrival at the unscheduled ``clk_core``
registers at the slow corner.

=============  ===========================================  ===============  ============================================
group          sinks                                        planned offset   reason
=============  ===========================================  ===============  ============================================
SRAM_CLK       A_CLK and B_CLK of the 12 SRAMs              −0.55 ns         earlier read data
WIN_CAPTURE    the 384 read-capture flops (``capture_q``)   +0.25 ns         room after the SRAM access
FRAMER_FILL    framer fill level and pointers               0 (dropped)      no gain at placement, see below
=============  ===========================================  ===============  ============================================

SRAM read budget at the slow corner (1.08 V, 125 C):

=========================================================  ==========
item                                                       ns
=========================================================  ==========
SRAM clock to B_DOUT, 0.1 ns clock slew, 10 fF, ×1.05      5.60
wire from the SRAM pin to the capture flop                 0.15
scan flop setup (sg13g2_sdfrbp_1)                          0.33
setup uncertainty                                          0.19
clock-path derate, launch and capture                      0.15
total without schedule                                     6.42
period                                                     6.237
slack without schedule                                     −0.18
slack with SRAM_CLK −0.55 and WIN_CAPTURE +0.25            +0.62
=========================================================  ==========

The plan also had a FRAMER_FILL group at +0.30 ns for the lane results into
the framer's one-cycle fill update. The fill level is a thermometer code with
its next values computed ahead for each push count, and placed timing (runs P2
and P5) showed that path with +0.69 ns of slack without the offset, while the
offset would take 0.30 ns from every path that leaves the group. The group is
therefore dropped.

The split between the two groups follows from the insertion limit. The read
needs 0.80 ns of schedule in all. With 100 ps of tolerance on every sink, the
latest capture flop lies at the mean latency plus the WIN_CAPTURE offset plus
0.1 ns, and the first full pass measured a mean of 2.51 ns. A split of +0.40 ns
would put that flop at 3.01 ns, over the limit of 3.0 ns, while +0.25 ns puts
it at 2.86 ns. The SRAM clock then comes 0.55 ns early. Its inputs have
several ns of setup to spare, and the early clock only eases their hold. The
split may move again only with a placed-timing reason.

The SRAM inputs have a hold requirement of their own, up to 1.04 ns at the
slow corner and 0.39 ns at the fast one. The early SRAM clock gives those
inputs 0.55 ns of it back, since their data is launched by registers at the
mean arrival. What is left needs about one delay cell (sg13g2_dlygate4sd1_1,
14.5 µm²) on each of the 12 × 85 inputs, 0.74% of 2.0 mm² of cells, within the
2% hold-buffer budget. The schedule adds 0.80 ns of hold on the path from
B_DOUT to the capture flops, which the minimum SRAM access of 1.87 ns at the
fast corner covers. The late capture clock also takes 0.25 ns from the paths
that leave the capture flops, which pass only a parity check before the window
shift.

The tree is built for the schedule rather than padded at its leaves. The tree
builder balances the registers, and then each SRAM gate and each port's capture
gate is moved up the trunk to an earlier net, where the latest sink of its
branch lands under the group's offset. One chain of delay cells in front of
the branch sets its offset, so every sink of a group keeps the small spread of
its own subtree. Before the buffers are sized, the first buffer behind a clock
gate moves beside the gate where the tree builder put it far away, since a
gate cell driving a long wire was 0.1 to 0.2 ns slower than the others. The
layout stage that repairs the extracted design sizes up the buffers on the way
to unscheduled registers more than 0.30 ns after the mean, and pads leaves
more than 0.15 ns before it. It then fits each chain again on the extracted
wires, and once more in its second round on the routes of the first. Before
that it resizes the buffers of each capture branch, leaves first, to larger
tree sizes where that narrows the spread of the branch's flops, since a
port's capture flops lie along both SRAMs of its pair and one branch's leaves
arrived up to 0.2 ns apart. A capture branch whose latest flop would pass
2.97 ns is aimed earlier, by at most what keeps its earliest flop within
80 ps of the offset. Every latency here is the late rising arrival at the
slow corner with the 5% OCV derate. The targets are a mean latency of about
2.3 ns or less, skew outside the groups well under 0.6 ns, every sink under
2.8 ns against the limit of 3.0 ns, and every sink of a group within 100 ps of
its offset. The port registers stay at the
mean arrival, since sign-off allows 500 ps there. ``rx_clk`` serves the west
strip only, and ``pclk`` and ``scan_clk`` enter on the north edge.

Scan and test
-------------

Every flop is a scan flop (sg13g2_sdfrbp_1), in 16 chains of about equal
length, stitched by location after global placement. A chain stays in one clock
domain, or crosses once through a lockup latch (sg13g2_dllrq_1). Each skew group
forms whole chain segments, entered and left through a lockup latch where its
offset exceeds the hold margin. No chain ends on the first stage of a
synchronizer. Once the clock tree is built, each run of a chain inside one
domain and one group is put in order of falling clock arrival inside squares
of 150 µm, in steps of 40 ps (of the midpoint between the fast corner's
earliest and the slow corner's latest arrival) and by nearest neighbour inside
a step, so that a
shift step goes to a flop clocked earlier or at about the same time except
where the chain passes to the next square. The members of each chain, its
lockup latches and the last flop of each run stay as stitched.

Each chain then gets a head latch (sg13g2_dlhq_1, ``scan_lockup_head_<i>``)
by its ``scan_in`` port, right after the port's input buffer. It is
transparent while its clock is high and is clocked from a leaf net of the
head flop's domain near the port (of the 16 nearest flops of that domain
whose leaf net has room, the one clocked latest). Its output changes only
after its own rising edge and then has a whole period to reach the head
flop, so it holds the bit from ``scan_in`` until the head flop's edge, and
``scan_in`` needs no hold margin against that flop's late clock. A shift step
to a flop clocked more than 0.10 ns later than its source, in the same
measure of arrival, gets a lockup latch (sg13g2_dllrq_1,
``scan_lockup_late_<n>``) transparent while the source's clock is low, except
after a synchronizer's first stage, which must feed its second stage alone.
A latch joins a leaf net only while the net stays within the Liberty fanout
limit of 8; where the source's own leaf net is full, the lockup latch stands
by the nearest flop of the same run that is clocked no later and joins its
leaf net. None of these latches adds a bit to a chain.

The clock gates are sg13g2_slgcp_1 behind ``clock_gate``, with
``scan_en`` on the test enable. The SRAMs are disabled while ``scan_en`` is 1.

Once the tree is evened out, the layout adds gates at its branch points: each
highest buffer of the free tree whose branch reaches clock gates and nothing
else gets a gate of the same cell, opened by the OR of the enables of the
gates behind it and by ``scan_en``, so that every register is clocked in the
same cycles and the branch stops while all its gates are closed. Where that
buffer only pads its branch (one load beside it), the gate takes its place and
about its delay; elsewhere the gate goes in front of it only where the
branch's latest register leaves room for the gate's delay under its clock's
latest register, so the gates make no sink later. The branches to the stores'
gates stay with the skew schedule. The routed netlist is proved equal to the
RTL with these gates.

Power
-----

In idle running (no hits, no requests, idle frames) the lanes, dispatcher and
configuration registers are stopped by their gates. A store, its capture
registers and its window slots stop once the store sleeps, 256 crossings after
its last hit. The link registers hold zero. What keeps running is the clock
trunk to the root gates and the gates at the branch points, the crossing
phase and its copies, the stores' timing copies, the FIFOs' synchronizers and
the framer fill level; the timer's crossing registers and the aligners' other
timing copies are clocked once a crossing. The idle standard-cell power must be at most 15% of full load.

Size
----

The first synthesis at N_LANES = 4 (run P2 in runs/) gave 69,870 cells, and
the four-lane RTL of commit a9ac045 gave 69,974 cells with 13,129 registers.
The plan had assumed about 110,000 cells and 2.0 mm². The lane count, the
sizing parameter of the architecture, was therefore raised to the top of its
range. At N_LANES = 5 the first synthesis (commit a736b7d) gave 78,345 cells
(74,272 logic cells without buffers) with 13,843 registers and the 12 SRAMs,
the RTL with the flush at the first ``req_bcr`` (commit 5acafbb) gave 78,253
cells (74,278 logic cells), and the RTL with the aligners' local tag history
(commit 6fe8fa8) gives 78,695 cells (74,099 logic cells) with 14,011
registers, and the parity fix (commit c8aa824) 78,693 cells. The planned size of this specification is therefore 79,000
synthesized cells and 1.60 mm² of standard cells after the scan swap, about
92,000 cells after placement repair. The design was neither
padded nor cut.

Floorplan
---------

The outline is derived from the five-lane design: the cell area after the scan
swap, at 62% of the core area outside the macros, with the core 1.5 times as
tall as it is wide. The figures are those of commit b1a4df1, after the parity
fix; the RTL freeze commit 6fe8fa8 gave 1,598,505 µm² and the same outline.
The RTL of d34cd57 gives 1,599,936 µm², and the core one site wider,
1578.24 × 2366.28 µm (die 1638.72 × 2426.76 µm, 3.977 mm²).

===============================================  ==============
quantity                                         value
===============================================  ==============
standard-cell area after the scan swap           1,598,775 µm²
core area outside the macros (÷ 0.62)            2,578,669 µm²
macros, 12 × 702.83 × 136.97 µm                  1,155,200 µm²
core area                                        3,733,422 µm²
core width × height (1 : 1.5, whole sites)       1577.76 × 2366.28 µm
die (30.24 µm margin on each side)               1638.24 × 2426.76 µm
die area                                         3.976 mm², under the 4.1 mm² ceiling
===============================================  ==============

The six SRAM pairs stack along the west edge in one column. Each pair is the
lower macro mirrored (MX) under the upper one (R0), so that the pins of both,
which lie on one long edge of the macro, face a 60 µm channel between them. A
pair is 333.5 µm tall. The first pair stands on the bottom of the core and the
last under its top, and the spare height is shared out between them, which
leaves five gaps of about 73 µm. Each gap is open to cells over its west
350 µm, beside the west strip, where the aligners of the neighbouring ports use
it, and blocked over the rest. A gap open over its whole length took lane and
framer logic in at its east mouth, and global routing overflowed there. The
store registers of each port (write data, address and capture flops) are held
in a region over their channel, so that the SRAM read data reaches the capture
flops over a short wire, and cells that stand in a channel join its group.

From west to east the core has five columns. The store, east and SRAM
columns take their widths from the synthesized area of their units at 62%.
The SRAM column holds the stores in its channels and part of the aligners in
its gaps; the rest of the aligners goes into the west strip. The west strip
and the lane column share the remaining width in proportion to their cell
area, so that both start at the same density. Starting at 62% overall, the
columns outside the SRAMs start near 70%, because the SRAM column cannot be
filled. The densities after placement of the closing run R14 (commit b1a4df1)
are:

===========  ========  ==========  ================================================
column       width µm  placed      contents
===========  ========  ==========  ================================================
receivers    189.1     77.2%       input registers and FIFOs, most of the aligners
SRAMs        702.8     36.7%       six SRAM pairs, the stores in their channels
stores       73.0      52.3%       window registers and the 252-bit bus
lanes        412.7     74.1%       five lanes, dispatcher and band table
east         200.2     74.1%       framer, link registers, configuration
===========  ========  ==========  ================================================

Pins sit on the edges in port order: receiver *p*'s pins at the height of its
SRAM pair (port 0 at the south), requests on the south edge under the lanes,
links on the east edge with ``clk_core`` in the middle, configuration and test
on the north edge. Signals use Metal1 to Metal5. The power grid uses Metal1
followpins, TopMetal1 vertical straps (3 µm at a 60 µm pitch) and TopMetal2
horizontal straps (4.5 µm at a 60 µm pitch, under the 5 µm above which the
kit's TM2.bR asks for 5 µm of spacing), with its pins on TopMetal2. Metal5
straps (2 µm at a 20 µm pitch) cross the SRAMs to reach their Metal4 supply
pins.
