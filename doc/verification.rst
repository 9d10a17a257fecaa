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
twelve take about 13 s together (``rtl_simulation_s`` 12.7 at commit 24c5061),
and twelve is the most that sign-off takes. The reset phases that close the
core_reset and rx_reset runs (below) added no time that could be measured:
two sign-off runs with them gave 10.7 and 11.3 s, against 11.7 s without
them, on an RTL that differs from the present one only in the reset of the
APB toggle (commit 790995c).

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
                    after it; a core reset that ``pclk`` sees at one edge before
                    it stops (below)
rx_reset            rx reset alone in full traffic, with the FIFO reopening edge
                    probed on every port after each of three rx resets (below),
                    core reset with ``rx_clk`` stopped; rx resets that meet a
                    word just written into a FIFO, and one with ``clk_core``
                    stopped (below)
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
latency of 13 cycles (``FIGURE request_latency_cycles``), at commit 24c5061.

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
groups of four started at each of the five lanes, and print (at commit
24c5061, where the second groups run also sends the undefined requests and
counts only the groups after them):

==================  ===========  ===========  ===========
figure              workload     groups 1     groups 2
==================  ===========  ===========  ===========
lanes_used          5            5            5
group_start_lanes   5            5            5
reordered_groups    558          187          170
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

Resets that meet a stopped clock or a FIFO write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core_reset run ends with a core reset that falls while ``pclk`` is low.
The last of three transfers since the core reset before it is a write of
0x80D2 to BAND_5, so the APB request toggle is left at 1. ``pclk`` makes one
rising edge inside the reset and then stands until 20 to 80 ``clk_core``
cycles after it. Once ``pclk`` runs again, requests for band 5 must be dropped
and counted in BAND_DISABLED, and every register and band entry must read its
reset value. On e52acc4 the stale first stage of the ``pclk`` side's copy of
the core reset cleared the toggle when ``pclk`` ran again, ``clk_core`` took
that as a new request, and the BAND_5 write was carried out a second time.

The rx_reset run then makes six rx resets that each fall after a word has been
written into the FIFOs and before the next ``clk_core`` edge, with ``rx_clk``
moved during each reset so that the six meet ``clk_core`` at 0.1 to 0.9 of a
period. The note lets a hit that entered its FIFO before the fall reach the
aligner at one of the first three ``clk_core`` edges after it. A word written
in the same ``clk_core`` cycle as the fall needs two edges to cross the pointer
synchronizer and a third to be popped, so it reaches the aligner at the fourth
edge at the earliest, and the bench demands that it be lost. This is stricter
than the note in the same way as the reopening probe. The run ends with
``clk_core`` stopped while ports 0 to 3 take one to three hits each, followed
by an rx reset, and none of these hits may reach a frame or a counter. On
e52acc4 the pointer and the stop flag left their synchronizers at the same
edge and the read side took one word before its hold register followed, so
one word of each FIFO survived each case.

Both runs failed on e52acc4 on the link words and pass since be59682. The
power-up check ``make bench-powerup`` (Own checks) covers the same fault from a
random start. It starts the APB block from random two-state values for each of
450 seeds, keeps ``pclk`` stopped and ``presetn`` low until the first core reset
has ended, and reads every register and band entry. On e52acc4 seeds 123, 152
and 408 failed, each on a register that the random request payload had
written. Such a payload comes in about one start in 200. The check passes on
the RTL of be59682.

The core reset clears the toggle directly rather than through the ``pclk``
side's copy of it. Cleared through that copy, the same three seeds failed in
simulation: where the copy starts at 0 its reset never falls, so the simulator
cleared the toggle only at the first ``pclk`` edge, after the core had left
reset.

Each fault is also planted in a copy of the RTL by ``make bench-faults``
(``toggle_late_clear`` for the APB toggle, caught by the core_reset run, and
``read_hold_late`` for the FIFO read side, caught by the rx_reset run).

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

The parity fix of commit c8aa824 moved the draw, and its figures are given
under Valid bits of stored slots, below. Before it, the sign-off command
measured at commit 24c5061, with the RTL of commit 5acafbb (five lanes, flush
at the first ``req_bcr``):

==================================  ==========  ========
figure                              result      bar
==================================  ==========  ========
RTL lines covered                   759 of 761  90%
RTL branches covered                286 of 287  90%
mutants caught, all modules         25 of 30    26
mutants caught, control logic       17 of 20    14
==================================  ==========  ========

The closing run R13 (commit a4c0d3d, RTL of commit 6fe8fa8 with the aligners'
local tag history) gave the same: 25 of 30 over all modules with the same five
survivors, and 17 of 20 in control logic with survivors 97, 107 and 109.

The closing run R15 (commit 691540b, RTL of the parity fix) gave 26 of 30 over
all modules, with survivors 2 (the charge parity check, caught only by the
SRAM upset check), 21, 26 and 30 (mutant 29 of the earlier draw), and 18 of 20
in control logic, with survivors 97 and 109. Both bars are met.

The closing run R16 (commit 165288c, the same RTL) drew the same mutants and
gave the same figures and survivors.

The clock gates on the timing copies (commit e86dc3d, reverted by 8eda7f3)
moved the draw: with the store's latency copy rewritten, the caught mutant on
it (``g_port[1].u_store.latency[3]`` stuck at 0) left the draw, and the one
drawn in its place, ``result_rank_q`` of lane 3 never reset, survived, as it
did as mutant 32 of the draw before the parity fix (reading below). The
bar over all modules fell to 25 of 30 in two runs of ``signoff run ...
--only mutants``, the second with ``patience`` raised from 3 to 10, which did
not let the proof of equivalence finish. The gates stay out of the RTL, and
idle power stays open (run record "R16").

A second mutants run on commit 24c5061 gave 18 of 20 in control logic. Its
analysis of the RAM and unused-read cases finished for mutant 107 this time,
set it aside and drew mutant 112 (the first stage of the rx reset
synchronizer held at 1), which the rx_reset run catches. That analysis runs
against a time limit, so the control figure can move between 17 and 18 with
no change of the sources. The all-modules figure was 25 of 30 in both runs.

The lines and the branch left are the saturation of an event counter at
0xFFFF (``rtl/event_counter.sv``:39), which needs 65,536 events.

The all-modules bar is not met. The flush of 5acafbb did not move the draw,
and the survivors are the eight of the run at 4a1d675. Each of them was read
again against the specification and the RTL, asking whether any input
sequence that the interface note allows changes a link word, an APB response
or an APB read of a counter or of STATUS. None does, so no extension of the
twelve runs can catch them, and the bench is unchanged. Of the five
all-modules survivors, 26, 29 and 32 are equal to the RTL at the ports in
functional operation, 3 changes only what an upset SRAM bit would show, and
21 only what a core reset below its minimum length would show. The bar
cannot be met with this draw without a change of the design or of the draw,
and neither was made. At a736b7d, before the apb run was made stronger, the
same draw gave 25 of 30 and 16 of 20, and the apb run then caught mutant 99.

The surviving mutants before the parity fix, by number in
``mutants/mutants.csv``, with the change that the sign-off command reports:

=======  =================================================================  =======
mutant   change                                                             draw
=======  =================================================================  =======
3        ``'^stored[7:2] != stored[0]'`` stuck at 0 (charge parity)         all
21       ``g_port[4].u_rx.pop_valid_q`` never reset                         all
26       ``'bus_occupied | bus_q[14*h + 13]'`` stuck at 0                   all
29       ``u_window.g_port[0].hits_q[55]`` stuck at 1 in ``port_occupied``  all
32       ``g_lane[3].u_lane.result_rank_q`` never reset                     all
97       ``'phase == 2'd3'`` stuck at 1 in ``read_enable_q`` of store 1     control
107      ``u_framer.g_entry[5].u_entry_gate.enable`` stuck at 1             control
109      ``'lane_free[lane]'`` stuck at 0 in the logic of ``turn_next``     control
=======  =================================================================  =======

Why no port sees them:

* 3: the charge parity check is never needed, because no slot that reaches
  the window can carry a wrong charge parity. The aligner writes bit 0 of a
  slot as the parity of the charge it stores, PARITY_INJECT inverts only bit 1
  (valid and strip), and the store reads an address only when the written
  count shows that it was written since reset, so every word read back was
  written from an aligner line. The check only matters for an upset bit in
  the SRAM, which the sign-off bench cannot make, since it must stay out of
  the design. ``make bench-upset`` makes such upsets and catches this mutant
  (SRAM upsets, below).
* 21: ``pop_valid_q`` is clocked in every cycle with ``read_take``. A core
  reset sets ``read_stop_q`` at once, ``read_hold_q`` follows at the third
  ``clk_core`` edge through the two-flop ``u_read_stop_local``, and
  ``read_take`` is then 0, so the register is 0 from the fourth edge on. The
  aligner, which alone reads it, is held in reset meanwhile, and the minimum
  core reset is 8 cycles. Only a core reset of three cycles or less could show
  the missing reset, and the interface note gives no behaviour for one.
* 26: the bus register only holds hits that the window registers also hold.
  In phases 0 to 2 it takes slot 1 to 3 of the registers, and at the crossing
  start it takes slot 0 of the values that the registers load at the same
  edge. While a bus hit is valid, ``port_occupied`` of its port is therefore
  set and the bus gate is open anyway.
* 29: ``port_occupied`` of port 0 held at 1 only opens the gates of port 0
  and of the bus. The gates are shut only for a sleeping store whose window
  slots are empty, and every empty slot is all zero (a hit enters as
  ``{1, strip, charge}`` or as 14 zeros), so the registers load the zeros
  they hold.
* 32: the rank register loads with the same gate enable that raises
  ``result_valid`` (``first_slot & finishing_valid_q``), so it is fresh
  whenever ``result_valid`` is 1. In ``link_framer`` every term that reads
  ``result_rank`` of a lane also needs that lane's ``result_valid``: the
  count of results ahead takes only valid lanes, and a lane's own place is
  used only through ``push_accept``, which needs its ``result_valid``.
* 97: the SRAM is then read at E2, E3 and E0 too, but the capture registers
  load only at E2, from the E1 read (the macro's read data changes after the
  edge), and nothing else reads it. ``bench-faults`` plants this fault and the
  workload run passes.
* 107: framer entry 5 then loads zeros in every cycle in which it is not
  written. Results are pushed at E3 and popped at the next E0, and at most
  four come in a crossing for four links, so no entry is waiting at an edge
  after the one that pops it. The first ``req_bcr`` flushes the queue, so the
  lengthened crossing leaves no result over either.
* 109: the lane pointer never moves, and lanes 0 to 3 serve every group in
  rank order. The interface note states that which lane serves a request has
  no effect at the ports, and the framer sends the same frames.
  ``bench-faults`` plants it and the groups run passes.

For 26 and 29 a proof was also run outside the make targets: the
``window`` module against a copy with the mutant, in SymbiYosys (PDR,
multiclock), both copies from reset, the clock gate modelled as a latch and an
AND, and every input free, the phase sequence included. Mutant 29 was proved
equal in 5 minutes. Mutant 26 first gave a counterexample in which
``scan_en`` opens the port gates in phase 0 together with ``window_clear``,
so the bus keeps a hit that the registers drop. With ``scan_en`` held at 0,
as in functional operation, it was proved equal in 2 minutes. A proof of 32
over ``link_framer`` did not finish in 15 minutes and was stopped, so 32
rests on the reading above.

At 24c5061 the twelve runs pass in 12.7 s, ``bench-faults`` and
``bench-undefined`` pass, and each mutants run took 10 to 11 minutes on four
cores. The gate-level runs were not repeated, since neither the RTL nor the
bench changed.

Of the survivors that an earlier note left open, the first stage of the rx
reset synchronizer held at 1 is drawn now only as a replacement (mutant 112
above), and the rx_reset run catches it, as does ``bench-faults`` (case
rx_sync_one). ``access_pending`` held at 1 is caught by
the apb run (mutant 99).

SRAM upsets
~~~~~~~~~~~

Mutant 3 (mutant 2 since the parity fix) removes the charge parity check of a
stored hit, which only an upset bit in the SRAM can exercise. The same holds
for the valid bit, which the check has covered since that fix. The check
``make bench-upset`` runs the errors
run inside the testbench ``tds_upset_tb`` (``tb/tds_upset_tb.sv``), which
instantiates the sign-off bench and writes into the memory array of the kit's
SRAM model (``i_SRAM_2P_behavioral_bm_bist.mem_arr`` under each store's
``u_sram_lo`` and ``u_sram_hi``). Slots 0 and 1 of a line are held by the low
SRAM and slots 2 and 3 by the high one.

The upsets land in the 90 crossings after PARITY_INJECT is cleared, at
*L* = 20 and with no LATENCY write pending. The line of crossing *y* is written
at E2 of crossing *y* + 7 to address *y* mod 256 and read at E1 of crossing
*y* + *L*, so an upset made at the falling edge after E2 of crossing *y* + 9
lands between the two and is read 11 crossings later. There are 24, three
crossings apart, with four on each port:

* two charge upsets, a charge bit on ports 0, 2 and 4 and the charge parity
  bit on ports 1, 3 and 5, on slots 0 to 3 in turn where the line holds that
  many hits
* the valid bit of a stored hit cleared
* the valid bit of an empty slot set, in a line that holds hits, so that the
  store is awake and reads it

Before each flip the testbench checks that the slot holds the hit that the
model placed there, or zero for an empty slot, in the slot format of the
specification.

The model marks the slot as upset. From the interface note (Hit store) it then
expects the hit to be missing from every frame, and PARITY of its port to count
the crossing once when it is read. An empty slot that an upset made valid is
dropped in the same way. The testbench gives the model the hit that such a
slot reads back as (strip 0 of its port, charge 0), so that the run can tell
whether a checked frame covered it. The PARITY reads after the stretch compare
every port's count exactly, and the link words are checked in every cycle as
in the other runs. The run prints the upsets made and how many upset hits lay
in the strips of a checked frame, and the target fails unless all 24 were
made.

With the 24 upsets, at commit 8c246d4:

=======================================  ==========================================
run                                      result
=======================================  ==========================================
errors with upsets, RTL of c8aa824       BENCH PASS, 24 upsets, 12 of them in the
                                         strips of a checked frame
errors with upsets, RTL before the fix   BENCH FAIL: link words differ from cycle
                                         7356 (crossing 1835) on, and every PARITY
                                         read is 2 low (0x160 gave 0x3a, expected
                                         0x3c)
charge parity check removed (mutant 2)   BENCH FAIL: link words differ from cycle
                                         7104 (crossing 1772) on, and every PARITY
                                         read is 2 low (0x160 gave 0x3a, expected
                                         0x3c)
only valid slots checked                 BENCH FAIL: every PARITY read is 1 low
                                         (0x160 gave 0x3b, expected 0x3c), link
                                         words right
=======================================  ==========================================

The target plants the last two itself (cases charge_parity and
valid_slots_only of the bench's fault cases). The first version of the check,
with the twelve charge upsets alone, passed on the RTL with 5 upset hits in
checked frames and failed with mutant 3 from the same cycle 7104. The same
write into ``mem_arr`` also works in Verilator: the testbench built there with
the kit's functional SRAM model passed with those twelve upsets. The 24 were
run in the simulator of the own checks only.

The check cannot join the twelve sign-off runs, so mutant 2 survives in the
sign-off figure:

* The sign-off command's design check fails a bench that reaches inside the
  design. With one write into ``mem_arr`` added to ``tb/tds_core_tb.sv`` it
  reported ``fail bench/inside: 1 places where the bench reaches inside the
  design``.
* The mutant runs simulate a flattened netlist, in which the SRAM instance is
  the escaped name ``\g_port[0].u_store.u_sram_lo.u_macro`` in ``tds_core``, so
  the RTL path does not exist there.

The errors run of the sign-off bench only marks the stretch (``sram_upsets``),
which is 90 crossings long since the valid-bit upsets were added, and is
otherwise unchanged.

The sign-off figures with the check (commit fad4cf2) and without it (commit
9dded35), both with the RTL of 6fe8fa8:

==================================  ===============  ===============
figure                              9dded35          fad4cf2
==================================  ===============  ===============
RTL lines covered                   765 of 767       765 of 767
RTL branches covered                290 of 291       290 of 291
mutants caught, all modules         25 of 30         25 of 30
mutants caught, control logic       17 of 20         17 of 20
mutant 3                            survives         survives the
                                                     sign-off runs,
                                                     caught by
                                                     ``bench-upset``
==================================  ===============  ===============

The coverage of 9dded35 was measured again for this table, and its mutant
figures are those of run R13 on the same RTL. The lines and the branch still
missed are the saturation in ``rtl/event_counter.sv``. The survivors are
again 3, 21, 26, 29 and 32 over all modules and 97, 107 and 109 in control
logic. The runs were ``signoff run signoff/tds_core.toml -j 4`` with ``--only
design,bench``, ``--only mutants`` (612 s) and ``--only coverage`` (67 s) on
fad4cf2, and
``make bench-faults bench-undefined bench-upset`` and the twelve runs in the
simulator on four threads, all passing but the open mutants bar. The twelve
sign-off runs took 15.7 s together (``rtl_simulation_s``). The gate-level runs
were not repeated, since the RTL did not change.

Valid bits of stored slots
~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface note (Hit store) says that each stored slot carries a parity bit
over its valid bit and strip and one over its charge, and that every slot is
checked when it is read back, so an upset valid bit is caught too. Finding C9
of the design review asked for this, but the RTL did not do it. The aligner
wrote bit 1 as the parity of the strip alone, and the window checked a slot
only when its valid bit was set, with the first check over bits [14:8]. A valid
bit cleared by an upset therefore dropped its hit without a count, and one set
in an empty slot brought in a hit on strip 0 of the port with charge 0, which
passed both checks. A one-off run with bit 15 of each stored hit flipped
instead of the charge upsets failed on every PARITY read, 2 low on each port,
with the link words right.

Commit c8aa824 fixes the RTL:

* The aligner writes bit 1 as the XOR of the valid bit and the strip. An empty
  slot stays all zero, with parity 0.
* The window checks every slot read back, valid or not, over bits [15:8] and
  [7:2]. A slot with a parity error is dropped and its crossing counted once in
  PARITY, as before.
* PARITY_INJECT still inverts bit 1 of valid slots only.

No register stage was added. The check on the paths out of the capture flops
takes one more input. Synthesis gives 78,693 cells with 14,011 registers
(78,695 before), and ``make equiv`` proves the synthesized netlist equivalent
to the RTL.

The upset check (SRAM upsets, above) now also clears the valid bit of a stored
hit and sets the valid bit of an empty slot on every port. On the RTL before
the fix it failed, first on the hits that the set valid bits brought in::

  ERROR: tb/tds_core_tb.sv:648:             45888599 link words differ at cycle 7356 (crossing 1835, 1 hypotheses)

and then on every PARITY read, 2 low (``APB read of 0x160 gave 0x0000003a,
expected 0x0000003c``). On c8aa824 it passes. A planted window that checks
valid slots only stays in the target as its second fault case.

The sign-off figures before the fix (fad4cf2, RTL of 6fe8fa8) and after it
(8c246d4, RTL of c8aa824):

==============================  ====================  ====================
figure                          fad4cf2               8c246d4
==============================  ====================  ====================
RTL lines covered               765 of 767            765 of 767
RTL branches covered            290 of 291            290 of 291
mutants caught, all modules     25 of 30              26 of 30
mutants caught, control logic   17 of 20              18 of 20
survivors, all modules          3, 21, 26, 29, 32     2, 21, 26, 30
survivors, control logic        97, 107, 109          97, 109
==============================  ====================  ====================

The all-modules bar of 26 is now met, because the draw moved and not because
a survivor is now caught. The changed parity line gives a new mutant, 28 (bit
6 of the stored charge inverted in the charge parity), which the groups run
with seed 2 catches, and the former survivor 32 (``result_rank_q`` of lane 3
never reset) is no longer among the 30. The others keep their changes under
new numbers: 2 was 3, 30 was 29, and the SRAM read enable held at 1, now 29
and before 28, is set aside by rule in both draws. The reasons given above
for 3 and 29 hold for 2 and 30, and mutant 2 is still caught only by
``bench-upset``. In control logic 107 was set aside and 112 drawn and caught,
as in the second run at 24c5061. Two mutants runs on 8c246d4 gave the same
figures and survivors in 529 s and 556 s. The first failed only on the
pending row for the all-modules bar, which the sign-off command asks to remove
once nothing fails under it, and the row was removed.

The runs were ``signoff run signoff/tds_core.toml -j 4`` with ``--only
design,bench`` (twelve runs in 8.8 s), ``--only mutants`` twice and ``--only
coverage`` (88 s) on 8c246d4, and ``make bench-faults bench-undefined
bench-upset`` and ``make equiv`` on four threads. All passed. The gate-level
runs, the layout and the rest of the sign-off were not run. The layout was
rebuilt on the fixed RTL in the closing runs R14 and R15, whose whole sign-off
runs pass equiv, rtl and gatesim (run record "R14 and R15").

Own checks
----------

======================  ==============================================================
make target             what it checks
======================  ==============================================================
``xprop``               no control output unknown after reset, four-state, on the RTL
                        and the netlists
``scan-sim``            a pattern through every scan chain of the stitched netlist,
                        each chain's length checked; ``scan_in`` driven 5 ns after
                        the rising edge, inside its 0 to 8 ns window, since the
                        head latches close at the falling edge
``power-idle``          idle standard-cell power against full load, flops behind
                        clock gates
``check-floorplan``     utilization, outline, SRAM pairs, keep-outs, pin sides, scan
                        chains, routing layers
``check-tm2``           TopMetal2 spacing against TM2.bR on the GDS
``schedule``            insertion delay (each sink's late arrival with the 5% OCV
                        derate), skew, skew-group offsets and hold-buffer area on
                        the routed database
``bench-faults``        the bench on copies of the RTL with planted faults: a wrong
                        result from each lane, a wrong first result of a group from
                        each lane, lane-order queueing, an rx reset release through
                        one or three stages, a write performed in every cycle, an
                        APB toggle cleared late by a stopped ``pclk`` and a FIFO read
                        side held a cycle late must fail their runs; a fixed lane
                        pointer and a store read
                        in every phase must pass (not seen at the ports)
``bench-undefined``     requests around the first ``req_bcr``, above; failed on
                        the RTL of a736b7d, passes since 5acafbb
``bench-upset``         the errors run with 24 single-bit upsets of stored slots
                        in the SRAM models, charge and valid bits (SRAM upsets,
                        above); the charge parity check removed and a check of
                        valid slots only must fail it
``bench-powerup``       the power-up run from 450 random starts of the APB block,
                        every register and band entry at its reset value (above);
                        failed on e52acc4 on three seeds
``check-views``         the hand-off views against each other and the design: LEF
                        outline, pins and supply pins, netlist ports, Liberty pins,
                        corners and arcs, SPEF nets and corner scale
======================  ==============================================================

Each of these checks was seen to fail on a planted fault. The layout,
simulation and view checks carry their cases in ``check-layout-faults``,
``sim-check-faults`` and ``check-views-faults``. ``bench-faults`` is itself the
list of the bench's planted faults, ``bench-undefined`` failed on the RTL of
a736b7d, and ``bench-upset`` carries its own cases. The schedule check passed
on the database of run R5 and failed on the same database with the plan of
WIN_CAPTURE set to +0.90 ns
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

On the closing run R15 (commit 691540b) the own checks give: four-state
check, scan shift (16 chains of 875 or 876 flops), floorplan (12 of 12),
TopMetal2 spacing and the views (23 of 23) pass. The schedule check fails on
the latest sink only (3.035 ns against 3.0 ns); every group sink lies within
100 ps, the skew outside the groups is 0.483 ns and hold cells are 1.58%. Idle
power is 15.7% of full load (94.1% of flops gated) and fails its 15% limit.

On the closing run R16 (commit 165288c) the same checks pass, and the
schedule check passes too: latest sink 2.985 ns, skew outside the groups
0.478 ns (``rx_clk`` 0.280 ns), every group sink within 100 ps, hold cells
1.58%. Idle power is again 15.7% of full load and fails its limit; it is the
one own check that fails.

Run R17 (commit 8c659f1) builds R16's layout byte for byte and reads it on
the extraction that sign-off runs. One ``make signoff`` from a clean clone
gave SIGNOFF PASS (30 checks, the same draw of mutants and the same
survivors) and the same own checks: seven pass, the schedule check with the
latest sink at 2.958 ns and the skew outside the groups at 0.479 ns
(``rx_clk`` 0.281 ns), and idle power fails at 15.7%.

The closing run R18 (commit a4f1057), whose ECO repairs on that extraction
too, gave SIGNOFF PASS (29 checks, the same draw of mutants and the same
survivors) and the same own checks: seven pass, the schedule check with the
latest sink at 2.956 ns, the skew outside the groups at 0.480 ns (``rx_clk``
0.282 ns) and hold cells at 1.63%, and idle power fails at 15.8%.

The closing run R19 (commit e5afdcf), whose flow sizes the clock buffers by
their load before the tree is evened out, gave SIGNOFF PASS (29 checks, the
same draw of mutants and the same survivors) and the same own checks: seven
pass, the schedule check with the latest sink at 2.824 ns, the skew outside
the groups at 0.452 ns (``rx_clk`` 0.275 ns) and hold cells at 1.51%, and
idle power fails at 15.7%.

The closing run R20 (commit 93732fe), whose flow puts the scan chains in
order of clock arrival after the tree, gave SIGNOFF PASS (29 checks, the same
draw of mutants and the same survivors) and the same own checks: seven pass,
the schedule check with the latest sink at 2.862 ns, the skew outside the
groups at 0.476 ns (``rx_clk`` 0.270 ns) and hold cells at 1.34%, the scan
shift simulation through all 16 chains in their new order, and idle power
fails at 15.6%. The schedule table now also counts the hold cells by the
class of the pins that they pad; that table is a report, not a check.

The closing run R21 (commit bea84bd), whose flow adds the scan latches at the
chain heads and at late shift steps, gave SIGNOFF PASS (29 checks, the same
draw of mutants and the same survivors) with functional setup at +0.290 ns
and scan-shift setup at 0, the zero slack that the timer gives a latch input
that borrows time (run record "R21"). Its own checks at that commit: six
pass, the schedule check with the latest sink at 2.881 ns, the skew outside
the groups at 0.503 ns (``rx_clk`` 0.246 ns) and hold cells at 1.31%, the
scan shift simulation through all 16 chains with their latches; idle power
fails at 15.8%, and the view check failed on the ``scan_in`` pins, which
reach only the head latches' gates and so have no arc in the functional
timing model. Commit 863c6a6 lets the view check pass such an input when the
mode's case analysis holds every gate that it reaches constant, and adds a
twelfth fault case that opens those gates and must fail it.

The closing run R22 (commit bf0e06f), whose flow adds clock gates at the
branch points of the tree after it is evened out, gave SIGNOFF PASS (29
checks, the same draw of mutants and the same survivors) with functional
setup at +0.192 ns; sign-off's equivalence and RTL checks pass with the new
gates, and on h4's build, whose schedule table R22 repeats to the last
figure, ``make equiv-routed`` proved the routed netlist equal to the RTL (run
record "R22"); the CI dry run of commit 11f2dd5 built the layout again and
passed the routed proof with its four fault cases. Its own checks at that
commit: seven pass, the schedule check with the latest sink at 2.819 ns, the
skew outside the groups at 0.457 ns (``rx_clk`` 0.329 ns) and hold cells at
1.25%, the scan shift simulation through all 16 chains, and the view check;
idle power fails at 15.1%.

Commits 59919b1 and 48a578c changed the RTL after the freeze: the timer's
crossing registers and the aligners' copies of them run on gates opened at
the crossing start, and each FIFO's read pointer on a gate opened when it is
cleared or takes a word, each block keeping its own conditions (run record
"R23"). After each change the sign-off bench check passed with its twelve runs
(``signoff run ... --only design,bench``, 18 of 18 items),
and ``--only mutants,coverage`` drew the same 30 and 20 mutants as R15 to
R22, with survivors 2, 21, 26 and 30 over all modules (26 of 30) and 97, 107
and 109 in control logic (17 of 20); the line and branch coverage bars
passed. The draw did not move, since no expression that it holds was
rewritten. The bench, the planted faults and the SRAM upset check were not
run again by hand; ``make ci`` runs them.

The closing run R23 (the build of commit a8eda9a, checked at 991b874) gave
SIGNOFF PASS (29 checks, the same draw of mutants and the same survivors)
with functional setup at +0.242 ns; sign-off's equivalence, RTL and
gate-level checks pass with the new gates. On the same build ``make equiv``
and ``make equiv-routed`` proved the synthesized and the routed netlist equal
to the RTL; the fault cases of the routed proof were not run there. Its own
checks at that commit: all eight pass, the schedule check with the latest
sink at 2.869 ns, the skew outside the groups at 0.482 ns (``rx_clk``
0.202 ns) and hold cells at 1.21%, the scan shift simulation through all 16
chains, the view check, and idle power at 14.6% (16.70 of 114.55 mW, 96.2%
of flops gated).

The constraints set no slew limit on clock paths, so no own clock-slew check is
needed; the sign-off command holds clock-pin slew to 150 ps at the typical
corner, and R6 gave 111 ps. Run A of the new floorplan failed it at 29 pins
(0.27 ns), which led to the tree builder's cluster limit (run record "R14 and
R15").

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

The sign-off command's own comparison of the RTL with the final netlist (its
``rtl`` check) passes in R15 and R16 with a note: 146 of 45,889 compare
points, result register bits of the lanes, rest on 20,000 random cycles and
not on a proof. The project's ``make equiv-routed`` proves the whole routed
netlist equal to the RTL; it passed, with its four fault cases, in the CI run
of commit 1787711, whose layout is R16's.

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
so the case repeats on every run. Hold cells move from layout to layout, so
the hold case takes the first register by name that has one before D (on R13,
``hold138445`` before ``g_lane[0].u_lane.active_bcid_q[4]``, found in 123 s).
On R6:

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
the passing proof. Also tried, outside the target:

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
That covers the scan data inputs, the lockup and head latches of the chains
and the gates in front of the head latches, ``scan_out``, the
test side of the clock multiplexers and the test enables of the clock gates.
The scan shift simulation (``scan-sim``) runs through these paths on the same
netlist. Pulses on clocks and resets and the clock-domain crossings are not
looked for either, and are left to sign-off. The proof reads the netlist that
the layout database writes, so a short or an open in the wires is a matter for
LVS, not for this proof.
