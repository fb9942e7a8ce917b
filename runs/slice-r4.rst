slice-r4: static drop at the memories
=====================================

The layout of slice-r3 went through the whole sign-off again once the top
placed its slices without a parameter override, so that the bench built on
netlists. Power passed (19.5 mW on the workload), and the drop did not::

    fail drop/VDD: 0.98214 % (at most 0.5), 6.87 mV at g_memory[0].u_memory.u_macro (5.26, 18.24)
    fail drop/VSS: 0.66014 % (at most 0.5), 4.62 mV at g_memory[0].u_memory.u_macro (5.26, 18.24)

The worst node is the memory's centre. Its 2 mW enter its M4 supply pins,
which reach the M5 straps only where a strap crosses them. At a 5.4 um
pitch the nearest VDD strap ran 1.5 um from the centre, and the current
came along that length of M4 rail. The logic dropped under 0.45%.

The M5 straps are now 2.7 um apart, one number in the slice's power grid
settings. A pair then crosses each memory 0.13 um from its centre, and M5
still has most of its tracks for signals (16.5% were used at global route).
An estimate of the drop in OpenROAD (``analyze_power_grid`` on the final DEF
and SPEF, 20% input activity and 2 mW a memory, from a scratch script that
is not part of the flow) gave 0.99% before, matching sign-off, and 0.29%
after.

Every gate-level run failed at 1.0 ns, on the synthesized and the final
netlist alike::

    [1.0 ns] %Error: mxu_top.sv:473: Assertion failed in tb_mxu.dut: 'assert' failed.

The assertion is in the top's RTL, which stays RTL in these runs. From a
random start the reset synchronizer can leave ``south_rst_n`` at 1, so
``disable iff`` lets the check run before reset with random history. The
slice's netlists are not involved, and the row stays in signoff/pending.

=============================  ==========  ==========
Figure                         slice-r4    slice-r5
=============================  ==========  ==========
Strap pitch (um)               5.4         2.7
VDD drop, estimate (%)         0.99        0.29
VSS drop, estimate (%)         0.66        0.28
VDD drop, sign-off (%)         0.98
VSS drop, sign-off (%)         0.66
=============================  ==========  ==========
