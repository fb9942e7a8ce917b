spare-r4: metal-only trials through the spares at both levels
==============================================================

A metal-only trial takes a routed level, rewires spares of one cluster,
routes the changed nets again with the fill in place, and lets sign-off's
frozen check compare the result with the routed level, with
``keep = ["base_layers", "pins", "outline"]``
(tests/cases/metal_fix.tcl, tests/cases/metal_fix_mxu_*.toml).

a) Buffer into a register's data input, slice only
---------------------------------------------------

``make mxu_slice-metal-fix`` at commit 857b720, on the routed slice of
commit 21486ab: cluster 10's BUFx2 went into the data input of the
register nearest it. No routing violation, setup 49.7 ps and hold 20.2 ps
at the router's extraction, and the frozen check passed with 0 cells
added, removed, resized or moved and 3 nets rerouted.

b) One more term at each level
------------------------------

The trial now adds an AND term to a named pin, from the spare NAND2 and
one INVx2 of the full cluster nearest that pin, with the cluster's
tie-high as the term, which keeps the function. These are two of the cases
that the review of the spare plan worked through (*Vestibule-MXU design
review*, section Release 2.1: spare cells). Run on the routed layouts of
the record run of release 2.1 (commit f8458c0, final DEF files of both
levels equal to the record run's), from the working tree that became the
next commit::

    metal_fix: g_row[1].g_column[3].u_pe.g_bank[0].u_gate.u_icg/ENA on net _02914_ gets a term through spare_c16, 9.55 um away
    metal_fix: 0 violations after detailed routing
    metal_fix: slow setup through the new term 517.6 ps
    metal_fix: fast hold through the new term 115.5 ps
    PASS  frozen       3 of 3 items passed, 77 s

    metal_fix: u_sched.core_ready_on_bank_q[0]$_DFF_P_/D on net _18249_ gets a term through spare_c06, 6.63 um away
    metal_fix: 0 violations after detailed routing
    metal_fix: slow setup through the new term 333.6 ps
    metal_fix: fast hold through the new term 94.7 ps
    PASS  frozen       3 of 3 items passed, 132 s

=====================================  ===================  ===================
Figure                                 mxu_slice            mxu_top
=====================================  ===================  ===================
Pin                                    clock gate enable,   scheduler ready,
                                       bank 0, PE (1, 3)    bank 0
Cluster, distance to the pin           spare_c16, 9.55 um   spare_c06, 6.63 um
Distance rule                          12 um                31 um
Setup at SS through the term           +517.6 ps            +333.6 ps
Hold at FF through the term            +115.5 ps            +94.7 ps
Whole level after the change, SS       setup +50.0 ps       setup +75.4 ps
Whole level after the change, FF hold  +13.1 ps             +9.1 ps
Frozen check: base layers, pins,       0, 0, 0 changes      0, 0, 0 changes
outline
Frozen check: nets rerouted            5                    5
=====================================  ===================  ===================

Timing is the router's, on its own extraction of the changed layout, with
both corners in one session. The whole-level figures equal those of the
routed level before the change, so the change made no path the worst.
Neither pin is critical in release 2.1: the enable and the ready have
hundreds of picoseconds to spare, so these trials show that the wiring can
be made in metal at the rule's distance, not that a term closes on the
level's tightest logic. The review's budget for that (*Vestibule-MXU
specification*, section Spare cells) is 63.1 ps in the slice and 102.2 ps
at the top.

Sign-off's figure ``cells_added`` read 1 at both levels, while its
base-layer item found 0 changes. The instance lists of the two netlists
that it wrote are equal, and the one cell whose connections changed from
none to one is the cluster's TIEHI, whose output is open on the base.
Trial a, which used no TIEHI, read 0.

Not run: a change with a function of its own (which the testbench and the
equivalence check would then judge), a new state bit through the spare
flip-flop, and the whole sign-off of a changed level. The five nets that
the frozen check counts are the pin's old net, the tie-low net and the
three new nets.
