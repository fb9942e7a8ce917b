slice-r5: first open sign-off of the slice
==========================================

The slice was built from the floorplan with the M5 straps 2.7 um apart, and
``make mxu_slice-signoff SIGNOFF_ARGS=--record`` ran the whole sign-off on
it. The verdict is ``SIGNOFF OPEN mxu_slice (not signed off): 26 passed;
open: gatesim``, and ``runs/signoff.csv`` holds its figures.

The drop now passes::

    PASS  ir           2 of 2 items passed

=============================  ==========  ==========
Figure                         slice-r4    slice-r5
=============================  ==========  ==========
Setup slack, SS (ps)           55.1        54.0
Hold slack, FF (ps)            14.6        13.7
Static drop (% of supply)      0.98        0.29
Power, workload (mW)           19.5        19.5
Clock latency, SS (ps)         200         199
Clock skew (ps)                24          25
Clock slew, TT (ps)            25.2        24.9
Hold buffers (% cell area)     4.40        4.33
Cell area (um2)                1,759.9     1,758.5
Wire length (um)               69,062      69,337
Router and DRC violations      0           0
=============================  ==========  ==========

The flow reports its own figures at each stage. The final database gave
45.8 ps of setup at SS and 14.3 ps of hold at FF on its extraction, against
54.0 and 13.7 ps at sign-off. Global routing ended without overflow and
detailed routing without a violation.

Gate-level simulation stays open. Every run stops at 1.0 ns on the top's
assertion at ``rtl/mxu_top.sv:473`` (see slice-r4), before the slice's
netlist takes part.

The specification's 54% utilization is that of the floorplan, which sizes
the core for the synthesized cells and memories. Scan, the tree and repair
bring it to 62.8% in the final layout. No cell is SLVT, since the flow
reads RVT and LVT only.
