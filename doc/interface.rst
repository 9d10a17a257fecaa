Siberut-TDS interface
=====================

This note defines what is seen at the ports of ``tds_core`` and in its
registers. A testbench and a reference model are written from it alone.
Cycle numbers count rising edges of ``clk_core``. A value "sampled at edge
*e*" is the one on the pins just before edge *e*.

Ports
-----

====================  =====  ========  ===========================================
port                  dir    clock     function
====================  =====  ========  ===========================================
``rx_clk``            in               receiver clock, 160.32 MHz nominal, asynchronous, may run faster or slower than ``clk_core``
``rx_rst_n``          in     async     receiver reset, active low
``hitP_valid``        in     rx_clk    hit word valid on receiver P (P = 0 to 5)
``hitP_word[15:0]``    in     rx_clk    hit word of receiver P
``clk_core``          in               core clock, 160.32 MHz (6.237 ns)
``core_rst_n``        in     async     core reset, active low
``req_valid``         in     clk_core  band request valid
``req_band[6:0]``     in     clk_core  band number
``req_phi[5:0]``      in     clk_core  phi sector, carried to the frame
``req_bcid[11:0]``    in     clk_core  crossing number that the request asks for
``req_bcr``           in     clk_core  crossing counter reset (orbit marker)
``linkL_word[29:0]``  out    clk_core  link word of link L (L = 0 to 3)
``pclk``              in               APB clock, 40 MHz, asynchronous
``presetn``           in     async     APB reset, active low
``apb_sel``           in     pclk      APB PSEL
``apb_enable``        in     pclk      APB PENABLE
``apb_write``         in     pclk      APB PWRITE
``apb_addr[11:0]``    in     pclk      APB PADDR, byte address
``apb_wdata[31:0]``    in     pclk      APB PWDATA
``apb_rdata[31:0]``    out    pclk      APB PRDATA
``apb_ready``         out    pclk      APB PREADY
``apb_slverr``        out    pclk      APB PSLVERR
``scan_clk``          in               scan shift clock, 50 MHz
``test_mode``         in     static    1 selects scan_clk on every clock root and holds resets off
``scan_en``           in     scan_clk  scan shift enable, also opens every clock gate
``scan_in[15:0]``     in     scan_clk  scan chain inputs
``scan_out[15:0]``    out    scan_clk  scan chain outputs
====================  =====  ========  ===========================================

In functional operation ``test_mode`` and ``scan_en`` are 0, and ``scan_out``
carries no defined value: the RTL drives it low, and in the layout each bit is
the last flop of its scan chain.

Hit word
~~~~~~~~

===========  =======================================
bits         field
===========  =======================================
[15:9]       strip within the receiver (0 to 127)
[8:3]        charge (0 to 63)
[2:0]        crossing tag, the low three bits of the crossing number
===========  =======================================

A word is taken on each ``rx_clk`` edge at which ``hitP_valid`` is 1. The
global strip number of a hit is 128 × P + strip, from 0 to 767.

Crossings
---------

The core works in crossings of four ``clk_core`` cycles. The edge that starts a
crossing is a *crossing start*. Each crossing has a *crossing number* from 0 to
ORBIT − 1.

* After core reset, let *e* be the first edge that samples ``core_rst_n``
  high. Edge *e* + 2 is a crossing start, with crossing number 0, and every
  fourth edge after it is a crossing start. Request pins, ``req_bcr``
  included, are sampled from edge *e* + 2 on.
* The first ``req_bcr`` sampled after core reset, at edge *b*, sets the phase.
  Edge *b* + 4 is a crossing start and crossing starts follow every four edges
  from there. The crossing that starts at *b* + 4 has number 0, and this counts
  in REALIGN when that crossing would not have had number 0 anyway. The
  crossing in progress at *b* lasts until *b* + 4, so it is between four and
  seven cycles long, and edge *b* is a crossing start only if it already was
  one. Results are undefined for requests sampled from edge *b* − 11 up to, but
  not including, the crossing start *L* + 3 crossings after *b* + 4, and for
  hits tagged for crossings before *b* + 4. The status bit PHASE_LOCKED is set.
* A ``req_bcr`` sampled at a crossing start *S* makes the crossing that starts
  at *S* + 4 crossing number 0. Without it, each crossing number is the
  previous one plus 1, modulo ORBIT.
* When a ``req_bcr`` gives number 0 to a crossing that would not have had
  number 0 anyway, the crossing number has been realigned. This is counted in
  REALIGN, and frames are flagged as described under Frames.
* A later ``req_bcr`` that is not sampled at a crossing start is counted in
  MISALIGNED_BCR and has no other effect.

Hit path
--------

Tag resolution
~~~~~~~~~~~~~~

Each hit passes an 8-entry FIFO into the core clock and reaches the aligner,
at most one hit per port in each ``clk_core`` cycle, in the order in which the
port received them. A hit that reaches the aligner during crossing *x* with tag
*t* belongs to the most recent crossing among *x*, *x* − 1, ..., *x* − 6 whose
crossing number has *t* as its low three bits. Because ORBIT is not a multiple
of 8, a tag can name two of those crossings for a few crossings after each
wrap, and the newer one is taken. A hit whose tag names none of the seven
crossings is late, is dropped and is counted in LATE_DROP of its port.

In the first six crossings after core reset, a tag is resolved only against
the crossings since the reset, and a hit whose tag names none of them is late.

A hit reaches the aligner between 3 and 6 ``clk_core`` cycles after the
``rx_clk`` edge that sampled it when its FIFO is open and no earlier hit waits
in it. Late hits, fifth hits and hits of a disabled port do not wake a sleeping
store.

A hit reaches the aligner in the crossing that contains the ``clk_core`` edge at
which the aligner registers it. Note that for a few crossings after each wrap
a tag may name a newer crossing than the one in which the hit was sent, when
ORBIT is not a multiple of 8.

Each port keeps up to four hits of one crossing, the first four to reach the
aligner. A fifth and later hit of that crossing is dropped and counted in
FIFTH_DROP of the port. While CONTROL.PORT_ENABLE of a port is 0, its hits are
discarded at the aligner without a count.

When the FIFO of a port is full, a hit taken from the pins is dropped and
counted in FIFO_DROP of the port. The core empties each FIFO at one hit a cycle,
so the FIFO fills only when ``rx_clk`` runs faster than ``clk_core``.

Hit store
~~~~~~~~~

The hits of crossing *y* of a port are written to its store at the start of
crossing *y* + 7, and read back *L* crossings after they were collected. *L* is
the LATENCY register, from 8 to 255, after reset 100. The store holds 256
crossings. Each stored hit slot carries a parity bit over its valid bit and strip and
one over its charge, and every slot is checked when it is read back, so an
upset valid bit is caught too. A slot read back with a parity error is dropped,
and each crossing read with at least one such slot is counted once in PARITY
of its port, unless a LATENCY change empties it before it enters the window. While CONTROL.PARITY_INJECT is set, the first parity bit of every
valid hit written is inverted, to test this path.

After a core reset, crossings collected before the reset read back as empty.
The SRAM contents are not cleared, so each store counts the crossings written
since reset and reads an address not yet written as empty.

A store sleeps once it has written 256 empty crossings in a row with no hit
placed in its aligner in that time. Every address then holds an empty crossing,
so the sleep cannot be seen in the frames. A sleeping store does no SRAM access
and its clocks stop. The next hit placed in the aligner wakes it, and a hit
placed in the cycle of the sleep decision keeps it awake. STATUS.ASLEEP shows
the state of each store.

Window
~~~~~~

A request of the group that starts at crossing start *g* (see Requests) is
matched against three crossings of two adjacent ports:

=============  =============================================
window slot    crossing matched
=============  =============================================
newest         the crossing that started *L* crossings before *g*
centre         the crossing that started *L* + 1 crossings before *g*
oldest         the crossing that started *L* + 2 crossings before *g*
=============  =============================================

The crossings are counted by crossing starts, not by crossing numbers, so a
``req_bcr`` does not move them. A new LATENCY takes effect at a crossing start
and empties the window. For a request of group *g*, the slot that was read
during crossing *y* (newest *y* = *g*, centre *y* = *g* − 1, oldest
*y* = *g* − 2) is empty if *L* changed at a crossing start after the start of
*y*, up to and including the start of crossing *g* + 1. Otherwise it holds the
crossing that started *L* crossings before *y*, with *L* as in force during *y*.

A LATENCY write takes effect at the first crossing start that comes at least
two cycles after ``clk_core`` performs the write, and an ORBIT write at the
first crossing start after it.

Requests
--------

Groups
~~~~~~

A request is a ``req_valid`` sampled high at a ``clk_core`` edge, with
``req_band``, ``req_phi`` and ``req_bcid``. The four edges starting at a
crossing start *g* form one request group, so a group holds at most four
requests. ``req_bcr`` may come together with a request: the request belongs to
the group that starts at that edge.

Each request looks up its band in the band table. A request whose band entry
has ENABLE = 0 is dropped and counted in BAND_DISABLED. The others are given to
the five lanes in turn, in order of arrival, each to the next free lane after
the one that took the last request. One lane is free in every crossing, and
which lane serves a request has no effect at the ports. With fewer lanes (a
build option) a request that finds no free lane is dropped and counted in
REQ_DROP.

Matching
~~~~~~~~

The band entry gives FIRST, the first of 16 global strips FIRST to FIRST + 15.
The lane uses ports *p* and *p* + 1, where *p* is FIRST / 128 (integer part) but
at most 4. For each strip FIRST + *k* (*k* = 0 to 15) it takes the hits of those
two ports in the three window slots whose global strip equals FIRST + *k*:

* MASK[*k*] is 1 if there is at least one such hit.
* PEAK[*k*] is the largest charge among them.
* CODE[*k*] is the number of thresholds THRESHOLD_1 to THRESHOLD_15 that are
  less than or equal to PEAK[*k*], or 0 if MASK[*k*] is 0.

The thresholds are meant to ascend, but the code counts them in any order.

Centre number and flags
~~~~~~~~~~~~~~~~~~~~~~~

The frame of a request of group *g* has two flags:

* MISMATCH is 1 when ``req_bcid`` differs from the centre number,
  (N(*g* + 1) − *L* − 2) modulo ORBIT, where N(*g* + 1) is the crossing number
  of the crossing after *g* and *L* and ORBIT are those in force at that
  crossing. Each request whose frame has MISMATCH set is counted in MISMATCH.
* REALIGNED is 1 when the crossing number was realigned at the start of a
  crossing *r* (the crossing that was given number 0) with
  *r* ≤ *g* + 1 ≤ *r* + *L* + 1, where *L* is the latency in force during
  crossing *r*. The centre number is then
  computed across the realignment and may be wrong.

To ask for the hits of crossing number *B* in the centre slot, a request is
sent with ``req_bcid`` = *B* in the group that starts *L* + 1 crossings after
crossing *B* started.

Frames
------

Each result is sent as one frame of four 30-bit words on one link. Frames
start at crossing starts on all four links together: word 0 of a frame is
driven after a crossing start and words 1 to 3 after the three edges that
follow.

The results of group *g* are sent in the frames whose word 0 is driven after
edge *g* + 12. The request sampled at edge *g* + *i* (*i* = 0 to 3) thus reaches
its first link word 13 − *i* cycles after the cycle in which it was on the pins,
from 10 to 13 cycles. The *n*-th request of the group that got a lane is sent on
link *n*. A link with no result sends an idle frame, whose four words are all
zero, so the link outputs hold still while the block is idle.

Frame format
~~~~~~~~~~~~

The 120 frame bits F[119:0] are sent as word 0 = F[119:90], word 1 = F[89:60],
word 2 = F[59:30], word 3 = F[29:0].

============  =========  ==============================================
bits          field      content
============  =========  ==============================================
F[119:118]    TYPE       2'b01 for a result, 2'b00 for an idle frame
F[117]        MISMATCH   see Centre number and flags
F[116]        REALIGNED  see Centre number and flags
F[115]        reserved   0
F[114:108]    BAND       ``req_band`` of the request
F[107:102]    PHI        ``req_phi`` of the request
F[101:90]     BCID       ``req_bcid`` of the request
F[89:74]      MASK       MASK[15:0], MASK[*k*] at F[74 + *k*]
F[73:10]      CODES      CODE[*k*] at F[10 + 4*k* + 3 : 10 + 4*k*]
F[9:8]        reserved   0
F[7:0]        CRC        CRC-8 of F[119:8]
============  =========  ==============================================

The CRC uses the polynomial x^8 + x^2 + x + 1 (0x07), an initial value of 0,
no reflection and no final inversion, over F[119] first down to F[8]. An idle
frame is all zero, CRC included.

The framer holds up to eight results. When more results wait than there are
links, the oldest go first, and a result that finds the queue full is dropped
and counted in FRAMER_OVERFLOW. With at most four requests in a group and
four links this does not happen.

Registers
---------

Registers are 32 bits wide at word addresses. Unused bits read as 0 and are
ignored on write. The registers live in the ``clk_core`` domain and are reset
by the core reset.

=============  ===============  ====  ============  ==========================================
address        name             type  reset         fields
=============  ===============  ====  ============  ==========================================
0x000          ID               RO    0x54445301    block identifier
0x004          CONTROL          RW    0x0000003F    [5:0] PORT_ENABLE, [16] PARITY_INJECT
0x008          LATENCY          RW    100           [7:0] L, 8 to 255
0x00C          ORBIT            RW    3564          [11:0] crossings in an orbit, 258 to 4095
0x010          STATUS           RO    0             [0] PHASE_LOCKED, [13:8] ASLEEP of ports 0 to 5
0x014          COUNTER_CLEAR    WO    \-            a write clears every event counter
0x040 + 4k     THRESHOLD_k      RW    4k            [5:0] threshold k, for k = 1 to 15
0x100 + 4P     FIFO_DROP_P      RO    0             [15:0] FIFO drops of port P, wraps
0x120 + 4P     FIFTH_DROP_P     RO    0             [15:0] fifth hits dropped, port P
0x140 + 4P     LATE_DROP_P      RO    0             [15:0] late hits dropped, port P
0x160 + 4P     PARITY_P         RO    0             [15:0] crossings read with a parity error, port P
0x180          REQ_DROP         RO    0             [15:0] requests with no free lane
0x184          BAND_DISABLED    RO    0             [15:0] requests for a disabled band
0x188          MISMATCH         RO    0             [15:0] requests with MISMATCH set
0x18C          REALIGN          RO    0             [15:0] crossing number realignments
0x190          MISALIGNED_BCR   RO    0             [15:0] req_bcr away from a crossing start
0x194          FRAMER_OVERFLOW  RO    0             [15:0] results dropped at a full queue
0x400 + 4B     BAND_B           RW    0             [15] ENABLE, [9:0] FIRST, for B = 0 to 127
=============  ===============  ====  ============  ==========================================

The event counters (0x120 to 0x194) saturate at 0xFFFF and are cleared by core
reset and by COUNTER_CLEAR. FIFO_DROP counts on ``rx_clk`` in Gray code, is read
through a synchronizer, wraps at 0xFFFF, and is cleared only by a reset of
either side of the FIFO.

APB transfers
~~~~~~~~~~~~~

Transfers follow APB3. ``apb_ready`` stays low in the access phase until the
``clk_core`` side has answered, which takes several ``pclk`` cycles, and is 1
for one cycle with the response. A transfer ends with ``apb_slverr`` = 1 and no
effect when:

* the address is not word aligned or names no register;
* a write goes to a read-only register, or a read to COUNTER_CLEAR;
* a write to LATENCY has L below 8, to ORBIT a value below 258, or to BAND_B
  a FIRST above 752 (only the fields are checked, since the other bits are
  ignored);
* the ``clk_core`` logic is in reset, or was reset while the transfer was under
  way and before it was answered;
* the ``clk_core`` side has not answered 64 ``pclk`` cycles after the edge that
  samples the access phase (clock stopped);
* an earlier transfer has timed out and its ``clk_core`` part has not yet
  completed, or the APB side was reset and the ``clk_core`` side has not yet
  answered the transfer that was under way then.

A transfer that ``clk_core`` answered before a core reset ends normally, and
the reset then returns the registers to their reset values. A read answered in
the cycle in which the core reset is asserted may return a mix of old and reset
values. An access phase met while the APB side is in reset, or without a setup
phase that the APB side saw, is answered as soon as the APB side leaves reset.

A transfer that timed out stays pending on the ``clk_core`` side. If
``clk_core`` resumes without a core reset, it is carried out then. A transfer
that meets a core reset is never carried out.

Resets
------

Each reset is asserted asynchronously and released inside the block through a
two-stage synchronizer on its own clock. No port accepts a transfer while the
logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 12 60 18

   * - reset
     - effect of this reset alone
     - minimum length
   * - ``core_rst_n``
     - the ``clk_core`` state returns to its reset values: registers and band table, counters, aligners, stores, window, lanes and framer. Links send idle frames. Requests are ignored and APB transfers end with PSLVERR. Each FIFO stops taking hits and is emptied. Hits are taken again at most 32 cycles of the slower clock after both resets have ended and both clocks run. Hits at the pins while a FIFO is closed are lost without a count. The phase runs from the reset until the next ``req_bcr`` sets it.
     - 8 ``clk_core`` cycles
   * - ``rx_rst_n``
     - the receivers and FIFOs are emptied, and hits in them are lost. A hit that entered its FIFO before ``rx_rst_n`` fell may still reach the aligner at one of the first three ``clk_core`` edges after the fall, where the edges of a stopped ``clk_core`` count from its restart. A hit that entered while ``clk_core`` was stopped is always lost. FIFO_DROP counts restart at 0. The aligners, stores, lanes and frames go on unchanged.
     - 8 ``rx_clk`` cycles
   * - ``presetn``
     - the APB side of the configuration returns to idle. A transfer under way, from the ``pclk`` edge that samples its access phase on, is still carried out by ``clk_core``. Registers keep their values.
     - 4 ``pclk`` cycles

The FIFO of a port is cleared by a handshake between its two sides, so that a
reset of one side alone never moves a pointer that the other side is reading.
Each side stops, the write side and the read side are both cleared, and each
side resumes only after it has seen the other side stopped and then running.
If ``rx_clk`` is stopped during a core reset, the FIFO stays closed after the
reset until ``rx_clk`` runs again, so no stale word reaches the aligner. A clock
may be stopped during any reset; the minimum lengths count cycles of a running
clock. ``rx_clk`` may also stop outside a reset. A hit sampled on its last edge
before the stop waits in the receiver until ``rx_clk`` runs again.

After ``core_rst_n`` rises, an APB transfer whose request reaches ``clk_core``
in the first 16 cycles after its reset ends is answered with PSLVERR and has
no effect. A transfer started in the first ``pclk`` cycle after the core reset
ends thus either completes normally or ends with PSLVERR and no effect,
depending on the phase of the two clocks. After ``presetn`` rises, transfers end
with PSLVERR and no effect until the APB side has seen the handshake idle, which
takes at most four ``pclk`` cycles while ``clk_core`` runs.

Requests and resources that meet
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - a BAND_B write and a lookup of band B in the
     - the lookup sees the old or the new entry; which
   * - same cycle
     - one is not specified
   * - a THRESHOLD write while a lane encodes
     - each code uses the old or the new threshold; which one is not specified
   * - a LATENCY change in mid-traffic
     - takes effect at a crossing start and empties the window (see Window)
   * - an ORBIT change in mid-traffic
     - takes effect at a crossing start as LATENCY does; a crossing number at or above the new ORBIT − 1 is followed by 0
   * - ``req_bcr`` with a request in the same cycle
     - the request is the first of the group that starts at that edge
   * - more requests than free lanes
     - the requests that find no lane are dropped and counted in REQ_DROP
   * - results pushed and frames popped in one cycle
     - the frames take the oldest results present before the push
   * - a hit for a crossing whose line is being
     - the hit is late: dropped and counted in LATE_DROP
   * - written out
     - \
   * - a counter event and COUNTER_CLEAR together
     - the clear wins and the event is not counted
   * - a counter event and an APB read of it
     - the read returns the value before or after the event
