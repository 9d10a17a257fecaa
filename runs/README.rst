Runs
====

Each row is one run of the flow at full size, at 8 threads, from the commit
named. Slack is at the slow corner (1.08 V, 125 C) with 5% derates and 0.19 ns
setup uncertainty; before the clock tree it uses ideal clocks with the skew
schedule modelled as clock latency. Area is standard-cell area without macros.
A record in this folder explains each run that decided something. The R1, R6,
R11, R13, R14, R15, R16, R17, R18, R19, R20, R21, R22, R23 and R24 rows give the figures of
their whole sign-off runs, with hold over both modes, and runs/signoff.csv
holds the recorded figures of the closing run R24. From R21 on, setup in the
sign-off rows is the functional mode's: in scan shift the chain head latches
borrow time, and sign-off reports them at zero slack (run record "R21"). R17 repeats R16's layout byte for
byte. rA was built at 4 threads. rB carries the RTL of
e86dc3d with WIN_CAPTURE at +0.10 ns, rD the RTL of 8eda7f3 with that offset,
and rDx is rD's routed database through the ECO of 165288c; rG is R15's routed
database through that ECO (run record "R16"). rH1, rH2 and rH3 put clock gates at
the heads of the tree's branches to gates alone (run record "R17"); rH3 was
stopped after the tree stage, and its row gives that stage's report. The rT runs try the clock
tree on R18's placement (run record "R19"): rT1 runs commit 63708b0 without the
evening of the tree (``CTS_TREE_HOOK`` empty), rT2 with ``-tree_buf
sg13g2_buf_16`` added to the tree builder's options, rT5 and rT6 commit 0f1b1fc
with the buffer sizes taken from lower loads or taken again after the evening,
and rT9 commit 5ee3bc9 with ``-apply_ndr full`` added to the tree builder's
options.
The so runs put the scan chains in order of clock arrival after the tree
(run record "R20"); so6 was built at 4 threads, so8 was stopped in the second
ECO round and so9 in routing, and their rows give the last stage reached
(ECO 1 is the first ECO round). The sl runs build the latches at the chain
heads and at late shift steps (run record "R21"); each row gives the flow's
own final report. mx1 tries root multiplexers of NAND gates on R21's code
(same record). The tk runs put the tree's upper nets on other wires, and the
h runs put clock gates at the branch points after the tree is evened out
(run record "R22"); each row gives the flow's own final report. The routing
logs of tk2, h5 and h6 were overwritten by the next run in the same build
folder, so their overflow and router columns read n/a; the final report of
each was written after routing completed. The x3 runs put more registers
behind clock gates in the RTL and mend two steps of the tree (run record
"R23"); each row gives the flow's own final report, but x3s's, which was
stopped in the ECO and gives the routing stage's report; x3c is the layout
of R23. The x4 runs mend two reset faults of the RTL and bring the tree
under the insertion limit read with its derate (run record "R24"); each row
gives the flow's own final report. x4r rebuilds R23's code, x4c was stopped
in routing and gives the tree stage's report, and x4d2 was rebuilt from the
tree stage in x4d's folder, which overwrote x4d's reports. x4e was signed
off and released as 1.8 before x4f, the layout of R24, replaced it. The setup of x4a to x4c is a recovery path from the core reset into
the APB toggle, which the constraints then bounded.
rT7 was built at 6 threads. B3 is the tree stage alone, at 4 threads, on commit 63708b0 with the
designed tree of commit 70a6b55 sourced in place of the tree hook. The rL row, built at 4 and 8 threads, gives the sign-off
slack check alone. The S1 row, built at 6 threads, gives the figures of the sign-off slack
check alone, with hold over both modes, on the five-lane design. The other routed rows give
the flow's own report after extraction, functional mode only.

=====  =======  ===========  =======  ========  ========  ========  =====  ==========  ==================
run    commit   stage        WNS ns   TNS ns    hold ns   overflow  DRC    area um2    record
=====  =======  ===========  =======  ========  ========  ========  =====  ==========  ==================
P2     b9f3fbd  placement    −0.46    −12.64    n/a       n/a       n/a    1,526,351   p2_first_placement
P3     9a42d9b  placement    −2.25    −2.25     n/a       n/a       n/a    1,523,379   p3_scan_crossing
P5     c1157fa  placement    +0.19    0.00      n/a       n/a       n/a    1,529,458   p5_placement_met
R1     fcbbfbe  routed       −0.904   −75.36    −3.187    0         0      1,655,618   r1_first_signoff
R2     40dd09e  routed       +0.03    0.00      +0.02     0         0      1,658,521   r3_closure
R3     6154663  routed, ECO  +0.37    0.00      +0.05     0         0      1,677,059   r3_closure
R4     edb20a1  routed, ECO  −0.02    −0.02     +0.08     0         0      1,682,128   r6_signoff
R5     15f7490  routed, ECO  −0.20    −0.20     +0.08     0         0      1,682,499   r6_signoff
R6     3c4f4e5  routed, ECO  +0.398   0.00      −0.196    0         0      1,707,222   r6_signoff
R7     afabc97  routed, ECO  +0.61    0.00      +0.09     0         0      1,707,109   r6_signoff
R8     990615d  global       n/a      n/a       n/a       1,423     n/a    n/a         r8_five_lanes
R9     24c5061  routed, ECO  −1.01    −205.59   0.00      0         0      1,818,441   r8_five_lanes
R10    6fe8fa8  routed, ECO  −1.86    −161.92   0.00      0         0      1,845,022   r8_five_lanes
R11    907fdc0  routed, ECO  −1.722   −110.4    −0.217    0         0      1,848,211   r8_five_lanes
S1     31c2da8  routed, ECO  −1.219   −59.35    +0.043    n/a       0      1,831,221   s1_scan_order
R12    62c3cd0  routed, ECO  −1.09    −454.84   +0.10     0         0      1,847,222   r8_five_lanes
R13    a4c0d3d  routed, ECO  −1.722   −110.4    −0.217    0         0      1,848,211   r8_five_lanes
rL     483cd4f  routed, ECO  +0.069   0.00      +0.022    0         0      1,878,606   r14_columns_eco
R14    b1a4df1  routed, ECO  +0.065   0.00      +0.025    0         0      1,895,984   r14_columns_eco
R15    691540b  routed, ECO  +0.362   0.00      +0.041    0         0      1,860,379   r14_columns_eco
rA     e86dc3d  routed, ECO  +0.15    0.00      +0.05     0         0      1,874,451   r16_schedule_power
rB     e86dc3d  routed, ECO  −0.05    −0.05     +0.05     0         0      1,849,414   r16_schedule_power
rD     8eda7f3  routed, ECO  −0.02    −0.02     +0.04     0         0      1,889,057   r16_schedule_power
rDx    8eda7f3  routed, ECO  −0.01    −0.01     +0.05     0         0      1,889,115   r16_schedule_power
rF     d3e2d6e  routed, ECO  +0.11    0.00      +0.05     0         0      1,851,927   r16_schedule_power
rG     165288c  routed, ECO  +0.30    0.00      +0.05     0         0      1,860,814   r16_schedule_power
R16    165288c  routed, ECO  +0.363   0.00      +0.044    0         0      1,860,814   r16_schedule_power
R17    8c659f1  routed, ECO  +0.363   0.00      +0.044    0         0      1,860,814   r17_final_extraction
rH1    0cf49e8  routed, ECO  +0.16    0.00      +0.04     0         0      1,848,453   r17_final_extraction
rH2    3a799df  routed, ECO  +0.25    0.00      +0.04     0         0      1,890,300   r17_final_extraction
rH3    795e51a  tree         −0.72    −1.57     −0.02     n/a       n/a    1,824,474   r17_final_extraction
R18    a4f1057  routed, ECO  +0.048   0.00      +0.050    0         0      1,861,462   r18_eco_parasitics
rT1    63708b0  routed, ECO  +0.12    0.00      +0.04     0         0      1,888,567   r19_tree_sizing
rT2    63708b0  routed, ECO  +0.26    0.00      +0.05     0         0      1,878,321   r19_tree_sizing
rT3    0f1b1fc  routed, ECO  +0.29    0.00      +0.04     0         0      1,870,338   r19_tree_sizing
rT4    435dd39  routed, ECO  +0.13    0.00      +0.04     0         0      1,889,774   r19_tree_sizing
rT5    0f1b1fc  routed, ECO  +0.13    0.00      +0.05     0         0      1,880,702   r19_tree_sizing
rT6    0f1b1fc  routed, ECO  +0.24    0.00      +0.05     0         0      1,895,063   r19_tree_sizing
rT7    fd68e87  routed, ECO  +0.10    0.00      +0.05     0         0      1,900,675   r19_tree_sizing
rT8    acbab41  routed, ECO  +0.07    0.00      +0.05     0         0      1,890,449   r19_tree_sizing
R19    e5afdcf  routed, ECO  +0.293   0.00      +0.043    0         0      1,870,338   r19_tree_sizing
rT9    5ee3bc9  routed, ECO  +0.23    0.00      +0.03     0         0      1,840,567   r19_tree_sizing
B3     70a6b55  tree         +0.02    0.00      −0.21     n/a       n/a    1,912,526   r19_tree_sizing
so1    19ca676  routed, ECO  +0.18    0.00      +0.05     0         0      1,844,251   r20_scan_order
so2    fa7bfbf  routed, ECO  +0.24    0.00      +0.04     0         0      1,845,118   r20_scan_order
so3    6f2bbd1  routed, ECO  +0.14    0.00      +0.05     0         0      1,861,337   r20_scan_order
so4    6f385fe  routed, ECO  +0.25    0.00      +0.04     0         0      1,846,745   r20_scan_order
so5    9f84d57  routed, ECO  +0.09    0.00      +0.03     0         0      1,879,397   r20_scan_order
so6    1f38180  routed, ECO  +0.07    0.00      +0.04     0         0      1,866,640   r20_scan_order
so7    aa9d26d  routed, ECO  −0.17    −0.17     +0.05     0         0      1,855,788   r20_scan_order
so8    d6dcd78  ECO 1        −0.18    −0.36     +0.04     n/a       0      1,868,750   r20_scan_order
so9    ff9ae07  tree         −0.50    −4.94     0.00      n/a       n/a    1,792,633   r20_scan_order
so10   93732fe  routed, ECO  +0.25    0.00      +0.04     0         0      1,846,734   r20_scan_order
R20    93732fe  routed, ECO  +0.247   0.00      +0.041    0         0      1,846,734   r20_scan_order
sl1    38f9c2b  routed, ECO  +0.13    0.00      +0.04     0         0      1,882,681   r21_scan_latches
sl2    8768286  routed, ECO  +0.11    0.00      +0.03     0         0      1,841,070   r21_scan_latches
sl3    d6e99c2  routed, ECO  +0.18    0.00      +0.04     0         0      1,867,974   r21_scan_latches
R21    bea84bd  routed, ECO  +0.290   0.00      +0.044    0         0      1,864,659   r21_scan_latches
mx1    8be5843  routed, ECO  +0.08    0.00      +0.05     0         0      1,878,154   r21_scan_latches
tk1    5c6dc18  routed, ECO  +0.08    0.00      +0.03     0         0      1,848,491   r22_branch_gates
tk2    28a0624  routed, ECO  +0.20    0.00      +0.05     n/a       n/a    1,870,984   r22_branch_gates
tk3    1b2ac58  routed, ECO  +0.18    0.00      +0.05     0         0      1,884,904   r22_branch_gates
h4     3eaded5  routed, ECO  +0.19    0.00      +0.05     0         0      1,852,544   r22_branch_gates
h5     1ef6880  routed, ECO  +0.30    0.00      +0.03     n/a       n/a    1,844,305   r22_branch_gates
h6     3a8e5af  routed, ECO  +0.27    0.00      +0.05     n/a       n/a    1,872,617   r22_branch_gates
R22    bf0e06f  routed, ECO  +0.192   0.00      +0.049    0         0      1,852,544   r22_branch_gates
x3s    59919b1  routed       −0.11    −1.75     +0.08     0         0      1,846,856   r23_idle_gates
x3a    0835780  routed, ECO  +0.25    0.00      +0.05     0         0      1,868,141   r23_idle_gates
x3b    48a578c  routed, ECO  +0.22    0.00      +0.04     0         0      1,847,061   r23_idle_gates
x3c    a8eda9a  routed, ECO  +0.24    0.00      +0.05     0         0      1,890,140   r23_idle_gates
R23    a8eda9a  routed, ECO  +0.242   0.00      +0.047    0         0      1,890,140   r23_idle_gates
x4r    e52acc4  routed, ECO  +0.24    0.00      +0.05     0         0      1,890,140   r24_reset_faults
x4a    1c58d2d  routed, ECO  −3.63    −7.26     +0.03     0         0      1,881,605   r24_reset_faults
x4b    1ea3a97  routed, ECO  −3.58    −7.16     +0.05     0         0      1,892,706   r24_reset_faults
x4c    a19354e  tree         −3.99    −7.98     0.00      n/a       n/a    1,804,292   r24_reset_faults
x4d    5c7b720  routed, ECO  n/a      n/a       n/a       n/a       n/a    n/a         r24_reset_faults
x4d2   c6d34d6  routed, ECO  +0.20    0.00      +0.05     0         0      1,846,192   r24_reset_faults
x4e    3117cc6  routed, ECO  +0.18    0.00      +0.05     0         0      1,875,836   r24_reset_faults
x4f    7756607  routed, ECO  +0.18    0.00      +0.05     0         0      1,875,768   r24_reset_faults
R24    7756607  routed, ECO  +0.164   0.00      +0.046    0         0      1,875,768   r24_reset_faults
=====  =======  ===========  =======  ========  ========  ========  =====  ==========  ==================
