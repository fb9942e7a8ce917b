scan-r2: scan chains by clock net in 4 um blocks
================================================

As scan-r1 with ``scan_gate_block`` 4.0, which release 4.3 keeps
(a2d374f).

==================================================  ==============  ==============  ==============
Figure                                              cong-r8         scan-r1         scan-r2
==================================================  ==============  ==============  ==============
Block height (um)                                   none            8               4
Scan hops across clock nets, of 8,210               5,874           2,492           3,265
Length of the hops between flops (mm)               11.7            28.6            24.3
Hold buffers after the tree, route, ECO             7.65%, 8.25%,   4.07%, 4.22%,   4.69%, 4.58%,
                                                    stopped         4.26%           4.71%
First global route overflow (tracks), peak          342, 106%       407, 111%       952, 109%
Flat setup at SS, hold at SS and FF (ps)            not routed      40.1, 10.6,     51.3, 25.6,
                                                                    3.4             7.4
Offset of the top's registers, SS and FF (ps)       not routed      -2.7, +6.4      -1.2, +5.3
Earliest slice input at FF (ps)                     not routed      34.4            36.4
Top's own workload power (mW)                       not routed      9.306           9.153
Sign-off setup at SS, hold at FF, top (ps)          not routed      75.9, 3.9       118.4, 7.3
Static drop, top                                    not routed      1.16%           1.15%
==================================================  ==============  ==============  ==============

Both orders cut the hold buffers to little more than half. The 8 um
blocks join fewer hops across nets but lengthen the hops more, and gave
less setup and hold slack and more power, so release 4.3 takes 4 um. The
first route overflow rose on both placements, within the spread that
cong-r1 to cong-r3 show. Sign-off's power figure for the unit is the top's
own power plus four slices (10.08 mW each): 49.47 mW with 4 um blocks.
