R1: first routed design and first whole sign-off run
====================================================

Run R1 is commit fcbbfbe built from a clean checkout to GDS at 8 threads in
about six minutes (synthesis 8 s, floorplan 2 s, placement 44 s, clock tree
33 s, routing 224 s, final 42 s). It is the first run that routes: zero router
violations, zero antenna violations.

What made it route
------------------

Global routing of the earlier placements found 44% of the die over capacity,
worst in the SRAM column:

::

    GRT-9012: 44% of the die over capacity, up to 568% near (630, 1575) um
    GRT-1285: 3,143 nets must leave the area (0,0)-(1581,939) um, only 2,006 tracks

Three causes were read from the netlist and the congestion map, and each was
fixed in the flow:

* Synthesis left one tie cell with 1,427 loads and one with 170, mostly the
  SRAMs' test and mask pins, on two nets across the die. Each load now gets
  its own tie cell before placement.
* Cells outside the channel groups were kept out of the SRAM channels, so the
  SRAM clock buffers and tie cells stood up to 145 µm away. Cells in a channel
  now join its group before each legalization.
* The narrow gaps between SRAM pairs trapped cells whose wires could only
  leave at the two ends (667 nets against 430 tracks in one gap). The pairs
  now stack from the bottom and top of the core with one open band in the
  middle, and the narrow gaps are blocked.

The core reset is built as a tree by position, the window registers are held
in the store column, and the routing layer adjustments are milder and seen by
the placer.

Sign-off
--------

The whole sign-off run took 24 minutes at 8 jobs and ended in SIGNOFF FAIL:
23 checks passed, among them bench, gatesim (24 of 24), mutants, coverage,
equiv, rtl, crossings, structure, grid, routing, antenna and LVS. The failures:

::

    FAIL  slack   setup/func/slow_1p08V_125C: -0.90385 ns, u_config.thresholds[12] to
                  g_lane[0].u_lane.result_q[2]; 278 of 26231 endpoints miss
                  hold/func/fast_1p32V_m40C: -0.10991 ns, g_lane[2].u_lane.bus_q[4] to
                  g_lane[0].u_lane.peak_q[32]/SCD; 93 endpoints miss
                  hold/scan_shift/slow_1p08V_125C: -3.1875 ns, u_config.request_data[4] to
                  u_config.capture_data[4]; 267 endpoints miss
    FAIL  clocks  port_skew/scan_shift/slow_1p08V_125C/scan_clk: 3.4039 ns (at most 0.6),
                  u_config.apb_rdata[5]/CLK at 1.106, mean 4.51
    FAIL  electrical  slew/func/slow_1p08V_125C: 16 pins over, worst 3.503 ns (at most 2.507);
                  capacitance: 14 pins over, worst 464.5 fF (at most 300)
    FAIL  drc     rule/NW.b1: 222 markers at x = 275.68 um along the SRAM column
    FAIL  power, ir  the workload was named by its plusargs, not by its run name
    FAIL  record  runs/signoff.csv has no row yet

Diagnosis and fixes:

* Setup: the thresholds and the timer's phase and latency reached every lane
  and store over long, weakly buffered nets, which repair on the global routes
  had met but the extracted wires did not. Commit 40dd09e keeps local
  registered copies at the consumers (run R2).
* Scan-shift hold, port skew and the output hold in scan shift share one cause.
  In scan shift every register runs on scan_clk through the three root muxes,
  but the pclk tree (1.0 ns) and the rx_clk tree (1.8 ns) are far shorter than
  the clk_core tree (3.0 ns), so paths between the domains see up to 3.4 ns of
  skew. The trees of the three domains must be balanced to each other.
* Functional hold misses are on scan data pins, which repair met on the global
  routes but not after extraction.
* NW.b1: rows stopped 2 µm from the SRAMs' sides; commit 42aedbf cuts them 4 µm
  from the sides.
* The power check now names the workload run as the bench names it.

=====================  ==========
figure                 R1
=====================  ==========
synthesized cells      69,486
placed cells           93,897
cell area              1,655,618 µm²
utilization (final)    81.2%
setup, slow corner     −0.904 ns
hold, worst            −3.187 ns (scan shift)
router violations      0
DRC markers            222 (NW.b1)
=====================  ==========
