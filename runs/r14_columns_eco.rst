R14 and R15: columns at one density, an ECO that sees scan shift, SIGNOFF PASS
==============================================================================

R13 missed setup by 1.72 ns on 452 endpoints, recovery by 1.27 ns, fast hold
by 0.03 ns and scan-shift hold by up to 0.22 ns, with three electrical
misses. The runs below found one cause behind most of the setup misses, one
behind the scan-shift misses and one behind the recovery miss. Every run was
made from a clone of main with the changes named, at 4 threads (E1 and the
ECO tests at 8); the figures are the flow's own reports at the slow corner
unless sign-off is named.

Where the setup misses came from
--------------------------------

The router's report of failing paths on R13's final database splits each
path's time. The worst one, ``g_port[3].u_align.store_ptr[2]`` to
``g_port[3].u_store.write_data_q[33]``, runs 1,587 µm for two registers 62 µm
apart (a detour of 25 times), with 2.66 ns in buffers and 2.20 ns in wires.
The FIFO read words into the aligner lines ran 10 to 17 times their distance.
The placed density by column gave the reason:

::

    column           x_um   width_um  planned_um2   placed_um2  density
    receivers         0.0      145.4       148973       285603    83.0%
    srams           145.4      702.8       379196       117188    23.1%
    lanes           920.8      457.3       671367       856303    79.1%

The column plan counted the whole SRAM column, less the macros, as room for
the aligners. The channels take only their own store cells, and the open band
took none at all: the legalizer treats a partial placement blockage as a full
one, so the band at 30% stayed empty in every picture. About 260,000 µm² of
aligner logic went into the west strip and, across the SRAM column, into the
lane column. Cells of one path then stood hundreds of micrometres apart, and
every later repair buffer was legalized up to 500 µm from where repair put it,
which made chains of repeaters (17 buffers from a store's address register to
its SRAM pin, 37 on the rx reset release).

The floorplan now follows the plan for the SRAM column (Architecture,
section Floorplan): the spare height goes into the gaps between the pairs,
each gap is open to cells over its west 350 µm, beside the west strip, and the
west strip and the lane column are sized from the room that the channels and
gaps really give, so that both start at the same density.

Where the scan-shift misses came from
-------------------------------------

The ECO's scan-shift repair reported every endpoint met (+0.083 ns), while the
same database timed in a fresh session with the scan constraints missed by
0.12 ns at ``scan_in[4]`` into ``g_port[4].u_store.capture_q[60]/SCD`` and
into the pointer synchronizers. The ECO had deleted the functional clocks and
read the scan constraints, but the functional ``set_false_path -hold``
exceptions from ``scan_in`` and into the synchronizers stayed, so repair never
looked at those paths. The ECO now times scan shift in a mode of its own,
which starts with no constraints. A second ECO round reads the routes of the
first and mends setup, hold in both modes and the limits that they left.

Runs
----

* E1, on R13's routed database: setup repair on extracted wires (the router's
  routed repair, three rounds, rules scaled as sign-off's slow corner). All
  three rounds were undone (setup −1.725, −1.746 and −1.647 ns against −1.646
  ns at the start); the router reported the wires as crowded. Dropped.
* ECO test on R13's routed database, with the scan-shift mode and the second
  round: sign-off's slack check met hold at the fast corner and scan-shift
  hold at all three corners (worst hold +0.071 ns). It also showed the chains:
  recovery −6.99 ns after two more rounds of repair on the rx reset net, which
  was no tree there.
* rJ: reset trees from 16 loads with a root buffer at the driver, and the
  repair price of area against period, on the old floorplan. Global route
  −2.90 ns, extracted −1.78 ns before the ECO. Stopped after the ECO (−2.57
  ns); its stage took 1,609 s with router rip-up.
* rK: the open band at 50% and a 0.5 ns setup margin at placement. The band
  still took no cells (SRAM column 23.5%), the tree stage took 725 s and
  global route read −4.04 ns. Stopped.
* rL, first floorplan: pairs spread, gaps under a 60% partial blockage. The
  gaps stayed empty and the west strip rose to 89%.
* rL, gaps open over their whole length: every column started at 52 to 72%,
  but global routing failed (GRT-0116) at the east mouths of the gaps, where
  lane and framer logic had come in, 470 nets across 516 tracks.
* rL, gaps open over their west 350 µm: sign-off's slack check then missed
  setup by 0.36 ns on one endpoint only, a scan data pin behind repeaters that
  the second round had added. Setup repair now opens the second round: +0.069
  ns at sign-off, hold +0.022 ns, electrical clean. Its full sign-off (run A,
  commit 0590fa9, before the parity fix) failed only clocks: a leaf net joined
  store registers in a channel to cells in the gap beyond the macro, and its
  29 clock pins had 0.27 ns edges at the typical corner (limit 0.15 ns).

Later trials on the parity-fix RTL, each a whole flow at 8 threads, found three
more causes, each fixed at its source:

* Two-cell hold chains (a delay cell and a buffer) in front of SRAM pins
  stayed past the macros, because the channel rule asked each cell for a
  channel driver and channel loads. Chains of data repeaters now join their
  channel as a whole, from the tree stage on (SRAM ``A_DIN`` slew 0.79 ns
  against 0.60 ns before).
* The core reset's tree driver, which global placement leaves alone with its
  12,515 loads, stood at the far edge of the core from its synchronizer, and
  the wire to the tree root carried 17 chained repeaters (recovery −0.12 ns).
  The driver now stands with its gate, the root buffer at the centre of the
  roots, and the wire between gets a repeater every 500 µm.
* Tree-builder clusters are held under 100 µm across, so that no leaf net
  spans an SRAM.

R14 (commit b1a4df1) is the first whole sign-off of this flow on the final
RTL. Its tree, though, came out with 1.14 ns of skew outside the groups and
the latest sink at 3.56 ns; the same placement with the router's tree repair
run on the stock tree before the schedule gave 0.48 ns and 3.04 ns. R15
(commit 691540b) adds that step.

Closing runs
------------

Both from a clean clone at 8 threads: ``make final``, then ``signoff run
signoff/tds_core.toml --record``, then ``make own-checks``.

::

    R14  SIGNOFF PASS tds_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    R15  SIGNOFF PASS tds_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==========================  ============  ============  ============
figure                      R13           R14           R15
==========================  ============  ============  ============
placed WNS, ns              +0.29         +0.40         +0.40
density, west / lanes       83% / 79%     77% / 74%     77% / 74%
global route WNS, ns        −4.63         −0.62         −0.41
extracted before ECO, ns    −1.65         −0.75         +0.17
flow final setup, ns        −1.83         +0.12         +0.31
flow final hold (fast), ns  −0.03         +0.02         +0.05
sign-off setup, ns          −1.722        +0.065        +0.362
sign-off hold, ns           −0.217        +0.025        +0.041
recovery                    −1.273        met           met
electrical                  3 misses      clean         clean
mutants, all modules        25 of 30      26 of 30      26 of 30
skew outside groups, ns     0.648         1.138         0.483
latest sink, ns             3.061         3.559         3.035
hold cells                  1.88%         2.30%         1.58%
idle power share            15.6%         15.8%         15.7%
flow, synthesis to GDS      about 20 min  399 s         532 s
==========================  ============  ============  ============

The mutants figure moved with the parity fix (commit c8aa824), which changed
the draw; no survivor of R13 is caught by the sign-off bench (verification
note, section Coverage and mutants).


Own checks of R15: 6 of 8 pass (floorplan 12 of 12, TopMetal2, scan shift
through all 16 chains, four-state outputs, views and their check). The
schedule table misses only the latest sink (3.035 ns against 3.0 ns); every
group sink lies within 100 ps, the skew outside the groups is 0.483 ns and
hold cells are 1.58% (functional 1.17%, scan shift 0.41%). Idle power is
15.7% of full load (estimate, typical corner), with 94.1% of the flops gated.
Both stay in signoff/pending. R14's own checks gave the same two misses, with
its worse tree (skew 1.138 ns, hold cells 2.30%).

The sign-off run took 1,628 s for R14 and 1,102 s for R15, the own checks
about 10 minutes each.

After R15, commit a51a3e6 rewrote the two ECO rounds with shared
procedures and no other change. Both rounds and the final stage, rerun on
R15's routed database at 8 threads, wrote a final DEF identical byte for byte
to R15's.

Release
-------

``signoff run signoff/tds_core.toml --release`` on R15's build, from a clean
clone of commit 3de9f58, took 1,253 s and gave::

    SIGNOFF PASS tds_core: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its ``record`` check compared the run's figures with runs/signoff.csv of R15
and passed 24 of 24. A first attempt of this run ended with errors in eight
checks when the disk of the build machine filled up; it was run again from
the start.
