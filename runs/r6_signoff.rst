R4 to R6: the sign-off runs that closed functional timing
=========================================================

Three more rounds took the sign-off run from R3's state to R6. Each fix came
from the failing lines of the run before.

R4 (commit edb20a1). The R3 run had the pclk registers 1.64 ns before the
scan_clk mean: repair had taken the scan balance delay cells for surplus
buffers on an untimed net and merged the branches. The cells and their nets
are now kept. The ECO repairs slew and load with a 10% margin before and
after hold repair. In R4 the clock checks passed, but hold in scan shift still
missed by 0.51 ns on 142 endpoints, because two whole delay cells took the
rx_clk branch 0.41 ns past the clk_core mean.

R5 (commit 15f7490). The balance stops when the gap is under half a delay
cell and finishes with buffers, and the ECO repairs hold once more with the
scan constraints loaded. Scan-shift hold came to −0.15 ns on 22 endpoints,
and setup now missed by 0.73 ns on three paths:

::

    fail setup/func/slow_1p08V_125C: -0.72732 ns, g_port[2].u_store.phase[0] to
         g_port[2].u_store.read_addr_q[0]; 3 of 27225 endpoints miss

The phase decode that enabled the read address register fanned out across the
SRAM channel. The SRAM takes the address only with the read enable of phase
0, so the register now loads every cycle (commit a9ac045, the last RTL change).

R6 (commit 3c4f4e5) is that RTL with the flow of R5 and ECO hold margins of
0.10 ns (functional) and 0.08 ns (scan shift); 0.15 ns in scan shift asked
for more hold buffers than repair may add. Its whole sign-off run passed
every check but slack, which failed only hold in scan shift:

::

    fail hold/scan_shift/slow_1p08V_125C: -0.19577 ns, scan_in[0] to
         u_config.request_addr[1]/SCD; 6 of 26600 endpoints miss
    fail hold/scan_shift/fast_1p32V_m40C: -0.16643 ns, scan_in[0] to
         u_config.request_addr[1]/SCD; 22 of 26600 endpoints miss

The project's schedule check on R6 fails two figures: the latest clock sink at
3.066 ns (limit 3.0 ns) and the hold cells at 2.05% of the cell area (limit
2%), which grew with the scan-shift hold repair. Run R7 (commit afabc97) tried
0.08 ns of functional hold margin and gave 2.04% and 3.068 ns, so the flow
went back to R6's.

==================================  ===========  ===========  ===========  ===========
sign-off figure                     R3           R4           R5           R6
==================================  ===========  ===========  ===========  ===========
setup, functional, slow             met          −0.604 ns    −0.727 ns    met
hold, functional, fast              −0.018 ns    −0.019 ns    −0.006 ns    met
hold, scan shift, slow              −1.267 ns    −0.513 ns    −0.149 ns    −0.196 ns
scan_clk port skew (limit 0.6)      1.640 ns     met          met          met
electrical                          3 pins       4 pins       5 pins       met
DRC, LVS, power, IR                 met          not run      not run      met
==================================  ===========  ===========  ===========  ===========

R4 and R5 sign-off runs were stopped after their timing checks, once the
next fix was clear, so their decks, power and IR were not run.
