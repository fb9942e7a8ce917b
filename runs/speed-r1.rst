speed-r1: both levels at 1.000 ns as they stand
================================================

The sources, scripts and settings of release 1.2 with ``clk`` at 1.000 ns
in the constraints of both levels (commit fdfcf66), synthesized, placed and
routed to GDS on eight threads, timed flat, and judged by both whole
sign-off runs. This run was made before the plan for 1 GHz was written
into the specification, and its results were not given to the plan's
reviewer.

Before it, release 1.2's routed layouts were timed flat at the new period
with the path groups of ``make path-groups`` (the release 1.2 build from its
own commit, constraints of this run). Every failing end lies inside the PEs
of the slices, and every one of them is deep logic with almost no wire::

    flat: setup WNS -67.0 ps
    groups: grant and bank select          528 failing,  1414 within 100 ps
    groups:   slack   -67.0 ps  depth 24  wire  0.4%  data  910.4 ps  u_slice0/...u_pe.update_mul -> ...g_bank[1].bank_value[31]
    groups: accumulate loop in the PEs      12 failing,    56 within 100 ps
    groups:   slack   -66.7 ps  depth 23  wire  0.3%  data  882.3 ps  u_slice2/...g_bank[0].bank_value[13] -> ...g_bank[1].bank_value[31]
    groups: multiply stage in the PEs      148 failing,   307 within 100 ps
    groups:   slack   -58.0 ps  depth 20  wire  0.3%  data  870.3 ps  u_slice1/...u_pe.copy_b[1] -> ...u_pe.product[14]

The grant and bank select group here is the PE's accumulate loop seen from
the bank select flop, whose 32-bit add the synthesis had built as a ripple
chain in its upper half for 1.111 ns. The operand broadcast, drain merge,
port and memory groups had no failing end, and the top's worst paths (the
drain's address tag at +19.6 ps, the ring's counters at +24.1 ps) met.

The cause is logic depth, and the synthesis builds its adders and products
to the clock that it is given. Synthesized at 1.000 ns, the same RTL placed
with no failing end in any group (``make path-groups-placed``, ideal
clocks, estimated wires)::

    groups: grant and bank select            0 failing,   192 within 100 ps
    groups:   slack    64.8 ps  depth 23  wire  0.3%  data  816.1 ps  u_slice0/...u_pe.update_bank -> ...g_bank[1].bank_value[31]
    groups: multiply stage in the PEs        0 failing,    24 within 100 ps
    groups: scan ports in mode func          0 failing,     3 within 100 ps

and it routed and signed off on timing at both levels::

    eco: before, setup 42.5 ps at SS, hold 14.1 ps, 70295.3 um of wire       (slice)
    eco: after, setup 63.8 ps at SS, hold 8.1 ps, 264581.0 um of wire         (top)
    flat: setup WNS 42.5 ps, TNS 0.0 ps
    flat: worst hold 0.1 ps, total 0.0 ps
    flat: clk mean arrival, top registers 327.3 ps, slice registers 333.4 ps, offset -6.1 ps
    flat: clk mean arrival, top registers 187.6 ps, slice registers 178.2 ps, offset +9.4 ps
    FAIL  utilization: synthesized cells and memories fill 55.1% of the core (target 54%, setting 54%)

The slice's sign-off passed every check but the record (+48.3 ps setup,
+13.7 ps hold), and the top's passed every check but the record and
``levels``, because the top's run had rebuilt the slice's GDS after the
slice's own run had judged it. The miss is area. The synthesis widened the
carry networks of the PEs and grew the slice's cells from 1,909.9 to
1,944.0 um2, which filled 55.1% of the fixed core against the floorplan's
54% (the check allows half a point). The flat hold of +0.1 ps at FF, on the
landing flops, shows that the top's ECO hold margin of 8 ps did not cover
the flat reference at an offset of +9.4 ps (design review D7).

An RTL change was tried on the slice alone before the next run: each PE
registered a one-hot select of the bank to add into, so that the add read
its banks through an AND-OR from flops. It added 16 flops and grew the
synthesized area to 1,953.1 um2 at medium effort and 1,930.1 um2 at high
effort, so it was dropped.

=========================================  ==================  ==================
Figure                                     release 1.2 at      speed-r1
                                           1.000 ns, flat
=========================================  ==================  ==================
Flat setup at SS (ps)                      -67.0               +42.5
Failing ends, flat, SS                     688                 0
Slice synthesized cell area (um2)          1,909.9             1,944.0
Slice utilization at the floorplan         54.1%               55.1% (fails)
Flat hold at FF (ps)                       +2.5                +0.1
Offset at SS and FF (ps)                   -7.9, +8.8          -6.1, +9.4
Top hold buffers (% of cell area)          5.94                7.08
=========================================  ==================  ==================

Not run: the target checks, the scan shift simulation and the four-state
runs on the routed top.
