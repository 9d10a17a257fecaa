P5: placement timing met
========================

Run P5 placed commit c1157fa, with the capture flops fed straight from the
SRAMs and the scan links across domains bounded. Placement timing at the slow
corner is met, with the skew schedule modelled:

=============================  ========  ========
path                           P2        P5
=============================  ========  ========
worst slack                    −0.46     +0.19
total negative slack           −12.64    0.00
SRAM read into capture flops   −0.46     +0.96
framer fill (offset modelled)  +0.99     +1.13
window bus into the lanes      +2.84     +3.41
=============================  ========  ========

The design holds 83,326 standard cells of 1,529,458 µm² after placement
repair, against 69,870 cells after synthesis. Not checked in this run: hold,
the fast corner and routing.
