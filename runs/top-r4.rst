top-r4: first whole sign-off of the top
=======================================

The top was rebuilt from its floorplan on the slice with M5 straps 2.7 um
apart, whose supply pins had moved (the floorplan's stamp does not cover the
slice's LEF, so the stamp was removed by hand). ``make mxu_top-signoff`` then
ran every check on it. The verdict was ``SIGNOFF FAIL mxu_top (not signed
off): 10 passed``. Every failed check but three failed only on a pending row
that no longer had a miss under it.

Timing passed at SS and FF in both modes, and the clocks check passed::

    setup/func/SS   pass 0.06116 ns, u_drain.next_row[0] to u_drain.tag_addr[0][31]
    hold/func/FF    pass 0.00511 ns, slot_value[76] to slot_value[67]/SI
    port_skew/func/SS/clk pass 0.010942 ns (at most 0.05555); 0 of 632 port registers over
    slew/func/TT    pass 24.94 ps (at most 60)

Crossings passed with the ring's eight entries, and equivalence, rtl, LVS,
routing, grid, placement and macros passed.

The typical corner failed hold (-149.6 ps at ``u_slice0/scan_in[3]``),
pulse width, slew and capacitance, as in top-r3, on the placed slice's typical
view. The same view made the drop fail. Its clock pin loads 643 fF, which the
typical corner's power puts on each slice tap::

    fail drop/VDD: 8.1814 % (at most 1.5), 57.3 mV at htree_tap_u_slice0 (59.778, 59.67)

The drop is local to the four taps. The mean drop over the die was 3.2 mV.

DRC failed on two rules that stock blocks do not break, both in the via
stacks that join the spine's M5 straps to the M8 straps::

    fail rule/M6.W.2: 97 of 'Max. vertical width of M6 : 640nm' at (68.58, 111.08) ...
    fail rule/V6.S.1-2-3: 6367 of 'Min. spacing between V6 : 45nm' at (74.17, 113.05) ...

The stack's M6 pad takes the height of the 1.6 um M8 strap, over the 0.64 um
that M6 allows, and its V6 array has the grid's default cut pitch. Both come
from the power grid settings of the placement stage (``pdn_core_connects``,
``{M5 M8}``), which the slice taps' stack over the slices does not share.

=================================  ========
Figure                             top-r4
=================================  ========
Setup slack, SS (ps)               61.2
Hold slack, FF (ps)                5.1
Hold slack, TT (ps), placed view   -149.6
Clock latency, mean (ps)           326.6
Clock skew, top registers (ps)     28.7
Port skew, clk (ps)                10.9
Clock slew, TT (ps)                24.9
Power, workload (mW)               11.0
Static drop, VDD (%)               8.18
Cell area (um2)                    5,313
Placed cells                       31,772
Router violations                  0
DRC rules failed                   2
=================================  ========

``levels`` stayed open, because the slice was rebuilt (with the new port
budgets) while this run went on, so no run of the slice had judged its GDS,
and ``record`` failed until a run with ``--record``. While the run went on
the slice's files changed, so the macro views of the late checks were newer
than the layout. The next run starts from the rebuilt slice.
