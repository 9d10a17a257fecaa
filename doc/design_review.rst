Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and saw only the requirements and the plan. Each finding below gives the
failing case, its severity, the fix taken into the specification and the test
or run that covers it. Bench runs are named by their ``+test`` argument.
Findings S1 to S3 come from a second reading of the plan against the
requirements.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - ``req_bcr`` restarted the one counter that addressed the aligner lines and SRAMs. An orbit of 3564 crossings is no multiple of 8 or 256, so hits were filed under the wrong crossing after every orbit.
     - high
     - A free-running 8-bit store pointer addresses lines and SRAMs. The crossing number counts modulo ORBIT and is zeroed by ``req_bcr``.
     - bench ``orbit`` (ORBIT 3564, L = 8, 100 and 255, hits and requests around each wrap)
   * - R2
     - A request was given only to a lane that was not matching, so at four requests per crossing accepted groups alternated 4 and 0.
     - high
     - Each lane has a pending register, moved to the active one at the lane start. Free means an empty pending register.
     - bench ``workload``, FIGURE bands_per_kcrossing at least 4000 with no drop
   * - R3
     - The window that a request saw depended on its arrival cycle, so one request in four was matched a crossing late.
     - high
     - A request group is the four edges from a crossing start, fixed by the phase that ``req_bcr`` sets.
     - bench ``groups`` (all four positions, each checked against the model)
   * - R4
     - After power-up or a core reset, reads of addresses not written since reset returned stale or random hits.
     - high
     - Each store counts lines written since reset and reads an unwritten address as empty.
     - bench ``core_reset``, gate-level runs from random and all-ones starts
   * - R5
     - A ``req_bcr`` at another phase re-phased the block in mid-crossing and cut every frame in flight.
     - medium
     - Only the first ``req_bcr`` after reset sets the phase. A later one at another phase is counted and ignored.
     - bench ``groups`` (misaligned ``req_bcr`` in mid-traffic)
   * - R6
     - Gating an idle store stopped its line writes, so old hits stayed in lines that were not rewritten.
     - high
     - A store sleeps only after 256 empty line writes in a row and wakes on the next hit.
     - bench ``sleep``
   * - R7
     - A reset of one FIFO side moved its Gray pointer by several bits at once, and with ``rx_clk`` stopped a core reset left a stale write pointer.
     - high
     - The FIFO is cleared by a handshake between its sides. No side clears a pointer that the other side still reads, and a side resumes only after the other has stopped and resumed.
     - bench ``rx_reset`` (rx reset alone, core reset with ``rx_clk`` stopped), ``reset_lengths``
   * - R8
     - A core reset during an APB access left the toggles unequal, so a write answered with PSLVERR took effect later, and a stopped ``clk_core`` hung the bus.
     - high
     - The APB side never sets its toggle back. The core side answers every pending toggle with an error for four cycles after its reset. A timeout ends a transfer with PSLVERR.
     - bench ``apb`` and ``core_reset``
   * - R9
     - The FIFO drop count crossed into ``clk_core`` through no listed crossing and could tear.
     - medium
     - The drop count is a Gray count on ``rx_clk``, synchronized like a pointer.
     - crossings check at sign-off, bench ``errors`` (drops counted while they occur)
   * - R10
     - The store column held the aligners and window in           h 0.46 mm², 68 to 73% at the start, with the bus on Metal2.
     - igh      E
     - ach aligner sits beside its SRAM pair. The bus runs on Metal4. Column widths come from unit areas.
     - run P2 record (density of each column)
   * - R11
     - The FRAMER_FILL offset cannot speed the fill-level update, a register's path to itself.
     - medium
     - The fill level is a thermometer code whose next values are computed ahead for each push count. Placed timing showed the fill path with +0.69 ns without the offset, so the FRAMER_FILL group is dropped from the schedule.
     - run P2 and P5 records (fill path +0.69 ns without the offset, which is dropped)
   * - R12
     - In idle running the stores, capture registers, window and link registers kept their clocks, so idle power was about 19% of full load.
     - high
     - A sleeping store stops its accesses, capture and window slots. Idle frames are all zero, so the link registers hold still.
     - power of the idle and full-load windows of the workload
   * - R13
     - The window bus crosses up to 2.4 mm to each lane.
     - medium
     - The bus is registered at the window and at each lane's input, and slot 0 is driven from the values being shifted in, so latency is unchanged.
     - run P2 and P5 records (bus paths +2.84 and +3.41 ns)
   * - R14
     - The SRAM read budget used 0.25 ns of flop setup, where the scan flop needs 0.33 ns.
     - low
     - The budget uses 0.33 ns, and the SRAM input hold cells are counted in the 2% budget.
     - hold-buffer area on the routed database
   * - S1
     - A store could fall asleep with a hit still waiting in its aligner. A hit for crossing 260 that arrived at pointer 261 was lost when the store slept at pointer 263.
     - high
     - Every hit placed in the aligner restarts the empty-line count, and a hit placed in the cycle of the sleep decision keeps the store awake.
     - bench ``sleep`` (gaps of 256 to 262 empty crossings, then a hit)
   * - S2
     - ``rx_rst_n`` asynchronously cleared clk_core FIFO flops that fed the running aligner, which could take a false hit or a short clock-gate pulse.
     - high
     - The receive path has no asynchronous reset from the other clock. Each side stops on a synchronized copy of the other side's reset and clears its pointers only after the other side has stopped.
     - bench ``rx_reset`` and ``reset_lengths``
   * - S3
     - Setting the APB toggle back while ``clk_core`` ran made extra accesses and completed new reads with stale data.
     - high
     - The toggle and payload are never reset. After ``presetn`` or a timeout, transfers end with PSLVERR until the acknowledge matches.
     - bench ``apb`` (``presetn`` alone during a transfer, stopped ``clk_core``)

The reviewers also worked through the frame's bit count (88 of 90 bits in words
1 to 3), *L* from 8 to 255 against the write at *c* − 7, the 8-entry FIFO at
full rate, the port pair *p* and *p* + 1 with *p* at most 4, the port budgets
and pin counts, TopMetal2 spacing and IR drop, and found them sound.

Changes after the review
------------------------

The specification departs from the plan in a few places:

* The request to first link word latency is 10 to 13 cycles, not 9 to 12,
  because the move from the pending to the active register takes a cycle of
  its own. The limit of 13 still holds. Covered by the FIGURE
  request_latency_cycles of the workload run.
* A unit ``crossing_timer`` holds the phase, store pointer, crossing number and
  centre number that every other unit reads.
* PARITY counts crossings with at least one parity error, and
  CONTROL.PARITY_INJECT inverts the stored parity over valid and strip to test
  that path.

Review of the changed plan
--------------------------

The changed specification was given, with the requirements, to a reviewer who
had no part in it. The findings and their fixes follow.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - With both resets together and ``rx_clk`` stopped until after both were released, a FIFO side waited to see a stop flag that had already fallen, and the port dropped every hit until the next reset. A core reset alone never stopped the write side.
     - high
     - Each side publishes a hold level that includes the other side's stop flag, so both sides hold while either is stopped, and a side lowers its flag only after it has seen the other side hold. A side clears its pointer only while both hold.
     - bench ``rx_reset`` and ``reset_lengths`` (each reset alone, both together, stopped ``rx_clk``)
   * - C2
     - The APB toggles and the response had no reset, so a four-state simulation compared unknown toggles, never completed a transfer and could not configure the block.
     - high
     - The request toggle is cleared while the APB side sees the core in reset, and the acknowledge is reset with the core. The response is read only after an answer.
     - four-state check of the control outputs after reset, bench ``apb`` in the four-state simulator
   * - C3
     - The realignment count, loaded when ``req_bcr`` was seen, missed the last flagged group.
     - medium
     - The count is loaded with *L* + 2 at the crossing start that gives number 0.
     - bench ``groups`` (REALIGNED checked on every frame)
   * - C4
     - A transfer whose setup phase fell while the APB side was still in reset could hang the bus.
     - medium
     - The APB side starts on the access phase, so it answers such a transfer when it leaves reset.
     - bench ``apb`` (transfer in the first cycle after ``presetn``)
   * - C5
     - A transfer answered just before a core reset ended OKAY, while the interface promised PSLVERR.
     - medium
     - The interface states that such a transfer ends normally and the reset then undoes its write, and that a read answered in the cycle of the reset may mix old and reset values.
     - bench ``core_reset``
   * - C6
     - The first ``req_bcr`` can also lose or delay the results of groups up to eleven edges before it.
     - low
     - The interface leaves requests from *b* − 11 to *b* + 3 undefined.
     - bench sends no request near the first ``req_bcr``
   * - C7
     - An ORBIT write had no defined crossing of effect, so the wrap and the centre number could use different values.
     - low
     - ORBIT has an active copy loaded at a crossing start, as LATENCY has.
     - bench ``errors`` (ORBIT changed in mid-traffic)
   * - C8
     - The tag history had no reset, so hits in the first crossings after reset resolved against crossings that never existed.
     - low
     - The tag history carries a valid bit for each element, reset to 0.
     - bench ``core_reset`` (hits in the first crossings after reset)
   * - C9
     - Parity injection on empty slots would fail every crossing, and an upset valid bit passed both parity checks.
     - low
     - The first parity bit covers valid and strip, every slot is checked, and injection touches valid slots only.
     - bench ``errors`` (PARITY_INJECT), ``make bench-upset`` (a valid bit cleared on a stored hit and one set on an empty slot in each port, each dropped and counted in PARITY). The RTL checked valid slots only until commit c8aa824, and the upset run failed on it.
   * - C10
     - The hold text had the effect of the early SRAM clock reversed, and the hold-cell area was 0.74%, not 0.5%.
     - low
     - The specification was corrected.
     - hold-buffer area on the routed database

Review of the revision after the first full pass
------------------------------------------------

The revision after the first full pass (five lanes taken in turn, the schedule
built into the tree, scan chains ordered by clock arrival, the flow timed with
the sign-off parasitics) was given, with the requirements, the plan and the
state of the four-lane design, to a reviewer who had no part in it.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - With lanes taken in turn, group 1 at full load goes to lanes 4, 0, 1 and 2. Queued in lane order, link 0 would send request 1 and link 3 request 0, against the rule that the *n*-th request of a group goes out on link *n*.
     - high
     - Each request carries its rank in its group through the lane, and the framer queues a group's results by rank. No register stage is added.
     - bench ``workload`` and ``groups`` at five lanes, every link word checked against the model, groups starting at each of the five lanes
   * - V2
     - A latch at a chain head that is transparent while the head flop's clock is low only moves the hold check from ``scan_in`` to its own input, and ordering chains from late to early clocks makes that worse.
     - medium
     - The head latch is transparent while the head flop's clock is high, so it holds the bit from ``scan_in`` until that flop's next edge.
     - built from run R21 on (run record "R21"), by the ``scan_in`` port, after a gate that passes ``scan_in`` only while ``scan_en`` is 1; sign-off hold and setup in ``scan_shift`` at every corner, scan shift simulation of the routed netlist
   * - V3
     - A 2.2 ns mean latency had been assumed without derivation. At the measured 2.51 ns of the four-lane tree, a +0.40 ns capture group with 100 ps of tolerance reaches 3.01 ns.
     - medium
     - The split moves to SRAM_CLK −0.55 ns and WIN_CAPTURE +0.25 ns, which keeps 0.80 ns for the SRAM read and puts the latest capture flop at 2.86 ns at that mean.
     - schedule table on the routed database, every sink of each group against its offset, the latest sink against 3.0 ns
   * - V4
     - The plan's latency table said 9 to 12 cycles, where the path from the pins through pending, active, four quarters, result and framer push gives 13 edges to the first link word.
     - low
     - The table says 10 to 13, and no register stage may be added to the request path.
     - bench ``workload``, FIGURE request_latency_cycles at most 13
