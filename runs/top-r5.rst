top-r5: the top on the rebuilt slice, open on drop, DRC and levels
==================================================================

The slice was rebuilt to the port budgets of top-r4, and its internal clock
latency grew from 168 to 209 ps to 187 to 242 ps at SS. The top was rebuilt
on it from its floorplan. The H-tree script read the new latency and aimed
the top's registers at 342.1 ps; the tree alone gave 325.9 ps, nearer than
one delay buffer would, so none was added.

The routed slice's typical view, written by flow/handoff.tcl in a session of
its own, was passed to this run with ``-D slice_typical=...``, because the
slice's hand-off had not yet been rerun with the typical corner. With it
every timing and electrical item passed at all three corners::

    setup/func/SS  0.098132 ns, u_sched.swap_state[0] to u_drain.tag_addr[0][16]
    hold/func/FF   0.005833 ns, slot_value[6] to slot_value[..]/SI
    SIGNOFF OPEN mxu_top (not signed off): 26 passed; open: ir, drc, levels

The drop, now with each slice's 19.6 mW from its own run, fails, and most of
it is not the slices'. The slice's power enters at one point of each slice,
which reads 3.8% of VDD there. The top's own cells reached 4.05% of VSS in
the south band, 44 um from the nearest VSS bump of the assumed array, whose
VSS rows started at y = 47 um::

    fail drop/VDD: 3.8083 % (at most 1.5), 26.7 mV at u_slice0 (30.432, 47.25)
    fail drop/VSS: 4.6366 % (at most 1.5), 32.5 mV at u_slice1 (114.264, 47.248)

The bump rows were then moved 7 um in from both edges, with the rails
alternating along each row, and ``--only power,ir`` ran again on the same
layout. The top's own cells then dropped 1.14% of VDD and 1.92% of VSS (the
latter beside ``u_slice0``), and the slices 3.40% and 4.52%. What remains is
the slices' current, which reaches them through the M6 and M7 straps over
each slice, so the next step is a denser grid there. The configuration keeps
the corrected bump rows.

DRC failed on the same two rules as top-r4, in the spine's M5 to M8 via
stacks (93 and 6,141 markers in the windows drawn this time). A pdn stage
with ``{M5 M8 -cut_pitch {0.34 0.08} -max_rows 2}`` in ``pdn_core_connects``
left neither rule in a 25 x 25 um window of the spine that had 10 and 700
markers before. ``levels`` stays open because the slice's last whole run
failed.

=====================================  ========  ========
Figure                                 top-r4    top-r5
=====================================  ========  ========
Setup slack, SS (ps)                   61.2      98.1
Hold slack, FF (ps)                    5.1       5.8
Hold slack, TT (ps)                    -149.6    15.6
Clock latency, mean (ps)               326.6     323.7
Clock skew, top registers (ps)         28.7      27.4
Port skew, clk (ps)                    10.9      8.0
Slice taps apart, SS (ps)              1.5       0.8
Skew, all clk registers, SS (ps)       81.8      93.9
Latest register, SS (ps)               357.6     369.7
Power, workload (mW)                   11.0      88.3
Static drop (% of supply)              8.18      4.64
Hold buffers (% of cell area)          6.03      6.42
Cell area (um2)                        5,313     5,333
Router violations                      0         0
DRC rules failed                       2         2
=====================================  ========  ========

Flat timing of both levels was not run on this pair.
