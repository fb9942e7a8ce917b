slice-r1: first routed slice
============================

The slice went through the new stages for the first time: clock tree,
routing and finishing, with ``make mxu_slice-finish``, and then through
``signoff run signoff/mxu_slice.toml --only slack,electrical``.

The tree has 123 buffers in five levels over 2,001 sinks, with 199.5 to
222.8 ps of latency at SS. The memories' clock pins were taken off before
the tree and put on the nearest ungated leaf net after it. Global routing
closed without overflow, and detailed routing ended with no violation.

Sign-off found one miss::

    fail port_buffers: 3 ports meet logic with no buffer or pad between:
    drain_valid, op_valid, swap_valid

Hold repair had put a buffer behind most inputs, but these three valid
inputs drive an AND2 gate straight from the port. The clock tree stage now
runs ``buffer_ports -inputs`` with ``BUFx2_ASAP7_75t_R`` before the tree.

=============================  ==========  ==========
Figure                         slice-r1    slice-r2
=============================  ==========  ==========
Setup slack, SS (ps)           61.7        48.5
Hold slack, FF (ps)            13.1        12.8
Ports without a buffer         3           0
=============================  ==========  ==========
