spare-r2: the first sign-off of both levels with spares
========================================================

``make signoff`` at commit e08d0ee, on the build folder of spare-r1 (the
slice and the top from placement on were built again, since the tie nets
were renamed). Both whole sign-off runs passed, and four of the project's
own steps failed, none of them on the design::

    SIGNOFF PASS mxu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mxu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    ERROR cycle 1611: 2001 flops on the chains, but the netlist holds 2021 scan flops
    ERROR cycle 1648: 16227 flops on the chains, but the netlist holds 16323 scan flops
    FAIL  chains: 4 chains of 59 501 501 498 flops (limit 600), 442 scan flops off every chain besides the spares, {chain 0 stops after 59 flops}
    moved clk to the south edge
    FAIL  the check passed a layout with a pin off its edge
    22 passed, 4 failed

The failing steps and their causes:

- ``scan-shift-mxu_slice`` and ``scan-shift-mxu_top``: the simulation
  compares the flops on the chains with every scan flop of the netlist,
  and the spare SDFHx1 cells are scan flops on no chain (20 in a slice, 96
  in the unit). The count now leaves out instances named ``spare_cNN_``,
  and both levels then shift every chain flop, with the cut-chain cases
  failing as they must.
- ``mxu_slice-check-floorplan-final``, new in this release: the chain
  tracer followed buffers only, and on the routed layout timing repair had
  put an inverter pair into chain 0 after its 59th flop. The tracer now
  follows inverters too, and ends a chain only on a ``scan_out`` port,
  since through inverters it otherwise reached a ``drain_data`` output
  first. Both final layouts then hold every floorplan target.
- ``mxu_top-check-floorplan-bad``, new in CI and sign-off in this release:
  the bad case moved the first signal pin (``clk``) to the middle of the
  south edge, where the top's clock already stands. It now moves it to the
  west edge, which has no pin at either level.

The figures of the layout:

===========================================  ===========  ===========
Figure                                       mxu_slice    mxu_top
===========================================  ===========  ===========
Setup at SS, sign-off (ps)                   +56.5        +95.3
Hold, sign-off (ps)                          +13.3        +6.6
Hold buffers, measured and without spares    3.68, 3.73%  6.68, 6.71%
Static drop                                  0.31%        1.34%
Power of the workload at TT (mW)             21.1         95.4 (unit)
===========================================  ===========  ===========

Flat, setup at SS was +50.0 ps and hold at FF +9.1 ps. The offset of the
top's registers was -6.0 ps at SS and +9.9 ps at FF, against -7.9 and
+8.7 ps estimated by the H-tree script with release 2.0's allowance, so the
FF offset kept 0.1 ps. runs/spare-r3.rst trims it.
