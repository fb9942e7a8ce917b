slice-r2: clock slew at the memory leaves
=========================================

The whole sign-off (``make mxu_slice-signoff``) ran on the slice with its
inputs buffered. Timing, electrical limits, routing, DRC and LVS passed.
The clock check failed at the typical corner::

    fail slew/func/TT: 88.475 ps (at most 60),
    g_row[1].g_column[1].u_pe.copy_bank$_DFF_P_/CLK; 39 of 2001 pins over

Every pin over the limit was on ``clknet_leaf_9_clk`` or
``clknet_leaf_23_clk``, the two leaves that the memories had been hung on.
Each memory loads its leaf with two clock pins of 25 fF, about as much as
the leaf's 20 registers and 25 um of wire together, and a ``BUFx8``
leaf buffer can't drive that with a sharp edge.

Each memory now gets a ``BUFx12`` of its own, placed 3 um east of its clock
pins and driven from the parent net of the nearest ungated leaf, so that it
stands at the same depth of the tree as the registers' leaves.

The design, mutants, gatesim, power and ir checks could not build the
bench, because the top still set ``COLUMNS`` on the slice instances. That
is outside the layout, and was mended in the RTL before slice-r4.

=============================  ==========  ==========
Figure                         slice-r2    slice-r3
=============================  ==========  ==========
Clock slew, TT (ps)            88.5        25.2
Setup slack, SS (ps)           48.5        55.1
Hold slack, FF (ps)            12.8        14.6
Setup slack after tree (ps)    7.7         34.9
Hold buffers (% cell area)     4.80        4.40
=============================  ==========  ==========
