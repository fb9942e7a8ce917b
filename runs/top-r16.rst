top-r16: hold margins from the new tree
=======================================

The layout of top-r15 with the top's hold margins derived again, 5 ps at
the tree instead of 8 and 8 ps in the timing ECO instead of 10 (*Vestibule-MXU
clocking*, section Timing margins of the flow). Both margins had held 6.1 ps
for the flat reference of the top's inputs, which lay 6 to 13 ps before the
top's own mean while the top was clocked late. With the offset within
±10 ps it lies at most 4.4 ps before. The run was made on four threads and
then repeated on eight at commit cff943b with the same figures.

::

    eco: 79 cells added, 5 resized, 0 removed
    flat: clk mean arrival, top registers 322.1 ps, slice registers 330.2 ps, offset -8.1 ps
    flat: clk mean arrival, top registers 184.3 ps, slice registers 175.6 ps, offset +8.7 ps
    flat: worst hold 3.4 ps, total 0.0 ps
    hold buffers: 4114 cells, 316.7 um2, 5.95% of cell area 5322.6 um2

==========================================  ========  ========  ========
Figure                                      top-r11   top-r15   top-r16
==========================================  ========  ========  ========
Offset, SS (ps)                             +26.4     -8.2      -8.1
Offset, FF (ps)                             +26.6     +8.5      +8.7
Flat setup, SS (ps)                         44.0      44.0      44.0
Flat hold, FF (ps)                          +9.3      +5.7      +3.4
Flat skew, SS (ps)                          60.0      36.6      35.1
Hold buffers (% of cell area)               6.59      6.84      5.95
Cell area (um2)                             5,416     5,373     5,323
==========================================  ========  ========  ========

The review of the change then moved ``ring_clk`` into a tree builder call
of its own without the non-default rule (commit 6bc3b1e). The ``clk`` trees
and the trim came out as before, with 5.94% of hold buffers. Sign-off of
that commit is the record run of release 1.2 (runs/release-1.2.rst).

Correction, found by the review of release 2.0 (*Vestibule-MXU design
review*, D7): with the offset at ±10 ps the flat reference lies
8,004/16,071 x 10 = 5.0 ps before the top's mean, not 4.4 ps, which holds
only at the +8.8 ps of this layout. The ECO margin of 8 ps covered offsets
up to +8.2 ps, and release 2.0 raised it to 9 ps.
