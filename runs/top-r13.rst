top-r13: a non-default rule on the top's tree
=============================================

Work tree on commit 7a8e3e9, the top only, as top-r12 with the tree
builder's non-default rule (``-apply_ndr full``) on the trees of the fifth
tap and of the clock gates. A second run instead routed the tree's upper
nets on M6 and M7 by ``set_net_routing``. The placement estimate sees
neither, so both were judged on the routed layout.

::

    flat: clk mean arrival, top registers 321.8 ps, slice registers 324.7 ps, offset -2.9 ps
    flat: clk mean arrival, top registers 184.7 ps, slice registers 173.4 ps, offset +11.3 ps

The rule took 4.9 ps off the top at SS and 2.4 ps at FF, and kept 152 hold
buffers fewer. The upper layers gave +3.3 and +14.6 ps, no better than
top-r12, and were dropped. The rule stays, but the offset at FF still
missed ±10 ps, and the script had no step that could bring the top earlier
against the slices. Flat timing and the target check passed the miss, as
the review of the change found (doc/design_review.rst, C2).

==========================================  ========  ========  ==============
Figure                                      top-r12   top-r13   upper layers
==========================================  ========  ========  ==============
Offset, SS (ps)                             +2.0      -2.9      +3.3
Offset, FF (ps)                             +13.7     +11.3     +14.6
Flat hold, FF (ps)                          +2.7      +2.7      +0.9
Hold buffers (% of cell area)               6.46      6.14      6.21
==========================================  ========  ========  ==============

Sign-off was not run on these layouts.
