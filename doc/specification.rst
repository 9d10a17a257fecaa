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

N_LANES is 4. Four bands per crossing need four lanes, and a fifth would never
be busy, because at most four requests arrive in one crossing.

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
  An accepted one gives the next crossing number 0, and if that number would
  not have been 0 it pulses ``ev_realign`` and loads a realignment count with
  *L* + 2. The count falls by one at each crossing start, and
  ``realign_flag`` is 1 while it is not zero. A refused one pulses
  ``ev_misaligned_bcr``.
* ``tag_hist`` holds the low three bits of the crossing numbers of crossings
  *c* to *c* − 6, element *k* at bits [3*k* + 2 : 3*k*].
* The active latency *L* is loaded from the register at E3 when it differs,
  and ``window_clear`` is then 1 in phase 3. ``centre_bcn`` is
  (crossing number − *L* − 2) modulo ORBIT, registered at E1 and valid from
  phase 1.

``hit_aligner``

* A hit popped in any phase is resolved against ``tag_hist`` to line
  (*c* − *k*) mod 8, *k* the smallest of 0 to 6 whose tag matches, and placed
  in the next free of the line's four slots at the following edge.
* In phase 0 the aligner presents line (*c* − 7) mod 8 as ``line_data`` (four
  stored hits of 16 bits: valid, strip, charge, strip parity, charge parity;
  slot *s* at bits [16*s* + 15 : 16*s*]) and clears that line at E1. No hit can
  target it in that cycle.

``hit_store``

* Write: at E1 the write registers take ``line_data`` and address
  (*c* − 7) mod 256. The SRAM A port writes at E2. PARITY_INJECT inverts each
  strip parity bit at E1.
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
* The bus register holds slot *q* of the 18 held hits (3 crossings × 6 ports,
  14 bits each: valid, strip, charge) in phase *q*. Slot 0 is therefore taken
  at E0 from the values being shifted in. Hit (crossing *j*, port *p*) is at
  bits [14(6*j* + *p*) + 13 : 14(6*j* + *p*)], *j* = 0 newest, 1 centre,
  2 oldest.

``request_dispatch``

* Input registers take the request pins at every edge. In the cycle after, the
  band table is read and the request is written to the pending register of the
  lowest free lane at the next edge.

``band_lane``

* A lane is free when its pending register is empty or the phase is 0. At E1
  the pending request moves to the active register, and the active one to the
  finishing register.
* The lane input register takes the bus every cycle, so it holds slot *q* in
  phase *q* + 1. The lane compares slots 0 to 3 in phases 1, 2, 3 and 0 and
  updates the 16 peaks and the mask at the end of each. Phase 1 starts the
  peaks afresh.
* MISMATCH and REALIGNED are decided in phase 1 from ``centre_bcn`` and
  ``realign_flag``.
* The result register takes the finishing header, the mask and the codes at
  E2, and ``result_valid`` is 1 in phase 2.

``link_framer``

* Results are pushed in lane order at E3, with their CRC. At E0 up to four
  frames are popped, oldest first, link *n* taking the *n*-th. The link
  register takes word 0 at E0 and words 1 to 3 at E1 to E3. A link with no
  frame takes zeros.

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
must start together, so the figure is 10 to 13, within the limit of 13.
