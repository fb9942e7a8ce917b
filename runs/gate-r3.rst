gate-r3: the trim over two levels
=================================

The top built again from its clock tree on gate-r2's slice, with the
allowance of gate-r2 and the flavour knob over the top tree's two upper
levels. RVT on all 16 buffers moves the top by 15.7 ps at SS and 5.2 ps at
FF, which brings the corners about 10 ps closer. The five best predictions
all came to 7.3 ps, and the trim kept::

    htree: slice taps BUFx8_ASAP7_75t_R, tree root BUFx16f_ASAP7_75t_R, 8 of 16 upper level buffers R, slice delay BUFx4_ASAP7_75t_L, -7.2 ps slow, +7.1 ps fast
    PASS  clock_offset_ps: top registers less slice registers -6.6 ps at SS, +7.4 ps at FF, flat (limit 10 ps either way)

The estimate was 0.6 ps low at SS and 0.3 ps high at FF. Flat: setup
+42.8 ps at SS, hold +5.6 ps at FF, insertion 370.1 ps, skew 40.4 ps, the
four taps 1.2 ps apart, memory pins at 355.3 to 356.7 ps against the slice
registers' 354.0 ps at SS, every slice port group within its budget
(earliest input at FF 34.2 ps, ``op_b[30]`` of ``u_slice3``), and top hold
buffers at 6.75% of cell area. The flat checks passed in both modes at both
corners. This is the configuration of the record run. Not run here: either
sign-off, which the record run made.
