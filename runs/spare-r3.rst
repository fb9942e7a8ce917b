spare-r3: the top's clock offset on the spare layout
=====================================================

The layouts of spare-r2, with only the top built again from its clock
tree. spare-r2 left the top's registers +9.9 ps after the slices' at FF
(limit 10 ps), since the estimate allowance of the H-tree script
(``htree_estimate_bias``) had been measured on release 2.0's layout. Three
runs followed, each judged by ``make flat-timing``.

=====  =======================  ==================================  ==================  ==============
Run    Allowance, SS and FF     Trim kept                           Estimated offset    Flat offset
=====  =======================  ==================================  ==================  ==============
a      -4.3, -1.5 ps            taps BUFx12f R, root BUFx10 L,      -7.8, +9.6 ps       -7.6, +10.1 ps
                                no first level in RVT
b      -4.3, -1.5 ps            taps BUFx8 R, root BUFx16f R,       -7.5, +7.6 ps       -9.2, +6.9 ps
                                5 of 8 first level in RVT
c      -6.0, -2.2 ps            taps BUFx12 R, root BUFx16f R,      -7.3, +7.5 ps       -6.2, +8.0 ps
                                7 of 8 first level in RVT
=====  =======================  ==================================  ==================  ==============

Run a took the allowance from spare-r2 (its flat offset less its raw
estimate) and failed at FF: the script tried the taps, then the root, then
the first level's flavour, each from the last one's best, and no single
step brought FF below +9.6 ps. A weaker tap moves the offset about twice as
much at SS as at FF, and an RVT buffer on the first level moves it more at
SS too, so only a change of two knobs together centres it. The script now
tries each knob alone from the start, predicts every combination as the sum
of the three shifts and times the five best predictions::

    htree: predicted 7.9 ps for taps BUFx8_ASAP7_75t_R, root BUFx16f_ASAP7_75t_R, 5 first level R: -7.5 ps slow, +7.6 ps fast
    htree: predicted 8.0 ps for taps BUFx8_ASAP7_75t_R, root BUFx10_ASAP7_75t_L, 8 first level R: -6.9 ps slow, +8.2 ps fast

The predictions came within 0.6 ps of the timed trims. Run b centred the
estimate, but its weaker taps gave the slice clock pins slower edges than
the allowance knew, so it read 1.7 ps lower at SS flat. Run c took the
allowance from run b and kept other taps, and read 1.1 ps higher at SS and
0.5 ps higher at FF than estimated. The allowance thus moves by one or two
picoseconds with the trim that the script keeps, and run c leaves 3.8 ps
at SS and 2.0 ps at FF. The two corners lie 14.2 ps apart on run c, so no
trim can keep more than about 2.9 ps at both.

Run c also gave, flat: setup +50.0 ps at SS, hold +1.7 ps at FF, insertion
363.9 ps, skew 44.2 ps at SS over 16,166 registers (the first level's
branches differ in flavour), the slice taps 0.5 ps apart, every slice port
group within its budget (earliest input at FF 34.7 ps, ``op_b[32]`` of
``u_slice3``), and top hold buffers at 6.59% of cell area (6.62% without the
spares). Its final DEF went to the record run of release 2.1. Not run
here: either sign-off, which the record run made.
