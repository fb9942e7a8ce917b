top-r1: first H-tree, gated trees built in one pass
===================================================

The first clock tree stage of ``mxu_top`` placed the H-tree by script and
handed the fifth tap, ``ring_clk`` and the outputs of all 60 clock gates to
the tree builder in one call, with the slice's RVT buffer list. The H-tree
itself came out as planned: the four slice taps arrived within 0.2 ps of each
other at both corners.

The trees below it did not. The builder built each gated net on its own and
took the gates as plain sinks of the fifth tap's tree, so every gated
register was clocked behind two full trees::

    htree: 0 delay buffers, top registers at 467.1 ps for 318.3 ps
    622.2 network latency u_slots.g_core[3].g_slot[6].slot_value[75]$_DFF_P_/CLK
    tree: slow setup -310.3 ps (TNS -76512.8 ps), hold -217.3 ps

An RVT clock buffer took 50 to 60 ps a level at SS, and the gated path had
eight levels. The latest register was 27 ps past the 595 ps insertion limit,
and hold repair stopped at its buffer limit.

Left out, the gated nets got no tree at all (slews of 900 ps at the slot
registers). The fix builds the gated trees in a first call and the fifth
tap's tree in a second, which then sees the gates' insertion delay and clocks
them early, and uses LVT buffers for both.

=====================================  ========  ========
Figure (SS, placement estimates)       top-r1    top-r2
=====================================  ========  ========
Top registers, mean arrival (ps)       467.1     329.4
Target, slice registers (ps)           318.3     318.3
Latest register (ps)                   622.2     371.9
Registers of clk apart, timer (ps)     2,790     82.9
Tree buffers below the taps            946       824
=====================================  ========  ========

The stage did not reach routing, so nothing else was measured.
