release-3.0: the release run of release 3.0
===========================================

``make signoff SIGNOFF_ARGS=--release`` ran from a fresh clone of commit
6330798 beside the locked limits and testbench, with an empty build folder,
on eight threads. It built both levels from their sources and passed all
36 steps in 2,568 s, with the locked limits and testbench compared and the
record of run record-3.0 checked::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS mxu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS mxu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  all 367 pins stand at the same place, on the same layer, with the same shape
    PASS  all 778 pins stand at the same place, on the same layer, with the same shape
    PASS  clock_offset_ps: top registers less slice registers -6.6 ps at SS, +7.4 ps at FF, flat (limit 10 ps either way)
    grant: least setup slack through a ready term 133.5 ps (slow)
    signoff: 2568 s in all
    36 passed, 0 failed

Both power goals are met: 10.28 mW for the slice (at most 11.0 mW) and
52.29 mW for the unit (at most 56.0 mW). The final DEF files are byte for
byte those of the record run::

    52d8c5a8caa82919011958a349c1e67de697670703f3c59093d0b9259da82839  build/mxu_slice/6_final.def
    6084f986eb7b59a8eed153e9c429683d3e0bba574d6145686975efec2aaa8865  build/mxu_top/6_final.def

Every own check passed and failed on its bad input as it must, the new
report of the largest power consumers among them (a table line cut
short). signoff/pending holds two rows of the project's own, for the new
mutant survivor and the spare count (section What was not run). CI passed
13 of 13 steps on a clean clone of the same commit with an empty HOME in
792 s, beside this run (run ci-3.0).

The design
----------

Release 3.0 stops the backing memories' clocks while they are idle. Each
memory wrapper puts a clock gate on ``rclk`` and one on ``wclk``, enabled by
that port's enable, with ``scan_en`` on the gates' test pins (*Vestibule-MXU
specification*, section Memory clocks). The clock tree stage sizes each
gate ICGx5 LVT and hangs it where a leaf buffer would stand, so each memory
is clocked with the registers of its branch. The new synthesis gave the
slice's tree one buffer level fewer, so the H-tree trim gained a delay
buffer after each slice tap and its flavour knob now covers the top tree's
two upper levels (runs/gate-r1.rst to runs/gate-r3.rst, *Vestibule-MXU
clocking*, section Balancing the top against the slices).

The RTL changes only in the memory wrapper, the slice's connection of
``scan_en`` to it, and ``REVISION``. In model/ only the ``REVISION`` value
changed; its comment still names release 2.3, since nothing else in the
model may change::

    git diff a38465b -- model/
    @@ -18,7 +18,7 @@ package mxu_model_pkg;
       } op_t;

       // Register 5 reads the base layers of release 2.3 with metal revision 0
    -  localparam logic [31:0] REVISION = 32'h0000_2300;
    +  localparam logic [31:0] REVISION = 32'h0000_3000;

The locked testbench of release 2.3 runs unchanged.

Release 2.3 against release 3.0
-------------------------------

Power is sign-off's, on the whole workload run at TT in mode ``func``
(``make power-groups``). Each group holds its leakage, the memories' figure
rests on their typical-only view and 2 mW a memory, and it is an estimate.
Timing at SS (setup) and FF (hold) is sign-off's, "flat" is both levels
timed together (``make flat-timing``). Release 2.3's figures are from run
release-2.3.

=====================================  ====================  ====================  ====================  ====================
Figure                                 Slice, 2.3            Slice, 3.0            Top, 2.3              Top, 3.0
=====================================  ====================  ====================  ====================  ====================
Clock network power (mW)               0.965                 0.924                 2.360                 2.541
Register power (mW)                    2.674                 2.701                 5.717                 5.737
Combinational power (mW)               2.434                 2.394                 2.734                 2.903
Memory power (mW)                      15.018                4.258                 60.071 (slices)       17.031 (slices)
Of these, leakage (mW)                 0.261                 0.261                 0.013                 0.013
Total power (mW)                       21.091                10.276                95.176 (unit)         52.286 (unit)
Setup at SS, sign-off (ps)             +56.5                 +47.6                 +101.2                +98.7
Hold at FF, sign-off (ps)              +13.3                 +14.0                 +7.7                  +2.4
Setup at SS and hold at FF, flat (ps)                                              +50.0, +7.4           +42.8, +5.6
Offset, top less slices, SS and FF                                                 -7.7, +7.1 ps         -6.6, +7.4 ps
Skew over all ``clk`` registers, flat                                              32.2 ps, 27.6 ps      40.4 ps, 29.7 ps
Insertion delay, flat, SS                                                          367.4 ps              370.1 ps
Memory clock pins, flat, SS            371.4 to 374.9 ps     355.3 to 356.7 ps
Slice registers' mean, flat, SS        353.1 ps              354.0 ps
Hold buffers, share of cell area       3.68%                 3.84%                 6.82%                 6.75%
Static drop, worst rail                0.31%                 0.12%                 1.34%                 1.17%
Synthesized cells                      9,761                 9,785                 17,781                17,834
Placed cells and cell area (um2)       11,385, 1,762.3       11,436, 1,769.6       30,714, 5,214.1       31,131, 5,305.9
Spare clusters and cells               20, 240               22, 264               16, 240               18, 270
=====================================  ====================  ====================  ====================  ====================

The memories' 10.76 mW a slice of clock pin power is gone on the workload,
whose two swaps neither read nor write a memory; the four memory gates draw
0.002 mW. The top's own logic rose by 0.37 mW: its clock network by 0.18 mW
(eight RVT buffers on the tree's upper levels, the four slice delay buffers
and 54 more tree buffers) and its combinational logic by 0.17 mW with the
new synthesis and placement. The drop fell with the power. Cells and cell
area are the target check's, which counts the level's standard cells
without fill, taps, memories and slices. The top's hold at
FF is +2.4 ps on a scan path from ``scan_in[31]`` into the ring node's
output flops, in mode ``func`` with scan held off, and +5.6 ps flat.

The largest consumers
---------------------

``make power-consumers`` reads sign-off's power table of each level
(power/instances.tsv) and its final netlist, gives each cell a unit by its
name or, for cells named by synthesis and repair, by the named cells that
it drives, and lists the twenty largest pairs of unit and group. The
slice's table holds 6.276 mW, without the 4 mW that sign-off adds for the
memories, and the top's 11.181 mW, without the slices::

    mxu_slice                                        mxu_top
    unit                    group          mW        unit                    group          mW
    PE accumulator banks    combinational  1.300     clock tree              clock network  2.488
    PE accumulator banks    registers      0.856     command ports           registers      1.807
    clock tree              clock network  0.851     operand slots           registers      1.257
    PE multipliers          combinational  0.847     drain                   registers      0.964
    PE operand copies       registers      0.578     command ports           combinational  0.882
    PE multipliers          registers      0.549     operand slots           combinational  0.872
    drain                   registers      0.314     spine                   combinational  0.674
    memories                memories       0.258     spine                   registers      0.656
    PE bank select          registers      0.183     landing                 registers      0.510
    operand inputs          registers      0.161     ring                    registers      0.316
    PE operand copies       combinational  0.080     landing                 combinational  0.300
    memories                combinational  0.079     scheduler               registers      0.195
    bank clock gates        clock network  0.071     ring                    combinational  0.098
    operand inputs          combinational  0.044     drain                   combinational  0.039
    spill and fill          registers      0.033     scheduler               combinational  0.036
    spare cells             registers      0.027     operand slots           clock network  0.028
    bank clock gates        combinational  0.020     command ports           clock network  0.024
    PE bank select          combinational  0.015     spare cells             registers      0.021
    drain                   combinational  0.004     reset                   registers      0.011
    scan                    combinational  0.003     spare cells             combinational  0.000

The PE's banks, multipliers and operand copies work in every cycle of the
workload, which runs the grid at 64 MACs a cycle, so their power follows
the function. The list does show register groups that are clocked without
need on this workload, which issues no STORE and keeps its operand slots
and queue entries mostly unchanged:

* the slice's ``drain_data`` (256 flip-flops, 0.314 mW a slice, 1.26 mW for
  the unit), which loads zeros in every idle cycle;
* the top's drain registers (0.964 mW), on the same idle path;
* the queue and command buffer entries of the command ports (1.807 mW)
  and the 4,096 slot bits (1.257 mW), which hold their values through a
  multiplexer and take a clock edge in every cycle.

A clock gate on each group, enabled by its load, would save most of their
clock pin power, about 4 to 5 mW of the unit by their figures. None was
tried in this release: both goals were met with the memory gates alone, and
each group's gate changes the clock structure of a level, which needs its
own review, a new trim of the H-tree and a full rebuild. They stand as
open items for a later release.

Correction of 2026-12-21: the last item of the list and the estimate of 4 to
5 mW are wrong. Only the command ports' buffer entries, head registers and
input registers hold their values through a multiplexer and take a clock edge
in every cycle. Each of the 32 operand slots and each of a port's seven queue
storage entries has its own clock gate, enabled by its write. On the workload
each slot of cores 0 and 1 is written in 5.2% of the cycles and each storage
entry of ports 0 and 1 in 5.9%, and those of cores 2 and 3 are never
written. The workload also ends each core's stream with one STORE, and the
two send 16 rows through the drain. The table below splits sign-off's power
table of each level by pin. Each pin's share was taken with OpenROAD on the
run's final netlist, TT parasitics and workload activity, as the drop in
internal power when that pin's toggle rate is set to zero. The clock pin
column excludes the internal power of the output's own transitions, which
the output column holds. Leakage, 0.002 mW in all, is left out.

=================================  =======  =========  ======  ======  =========  ======
Registers (mW)                     Flops    Clock pin  D pin   Output  Switching  Total
=================================  =======  =========  ======  ======  =========  ======
Slot bits, cores 0 and 1           2,048    0.118      0.499   0.060   0.022      0.698
Slot bits, cores 2 and 3           2,048    0.000      0.514   0.000   0.000      0.515
Slot written bits                  32       0.043      0.000   0.000   0.000      0.043
Storage entries, ports 0 and 1     546      0.036      0.106   0.017   0.006      0.166
Storage entries, ports 2 and 3     546      0.000      0.000   0.000   0.000      0.000
Buffer entries, four ports         624      0.727      0.032   0.141   0.062      0.962
Head and input registers           312      0.359      0.023   0.103   0.044      0.529
Other command port registers       108      0.127      0.003   0.013   0.007      0.149
Drain, top                         791      0.962      0.000   0.001   0.000      0.964
``drain_data``, one slice          256      0.310      0.000   0.000   0.000      0.310
=================================  =======  =========  ======  ======  =========  ======

The slot bits draw 1.013 mW at their D pins. The beat data, which all slots
share, changes in about half the cycles on all 4,096 D pins, and a
flip-flop whose gate holds its clock low keeps its master latch open to D.
The 2,048 bits of cores 2 and 3 are never clocked and still draw 0.514 mW in
this way. The 670 buffers and inverters that fan the beat data out to the
slots add 0.787 mW, which the list above counts as the slots' combinational
power. The storage entries draw 0.106 mW at their D pins from the buffer
head in the same way. The 60 gates draw 0.053 mW, and the 639 buffers of the
gated clocks 0.203 mW under the clock tree. Registers without a gate draw
clock pin power of 0.962 mW in the top's drain, 0.310 mW in each slice's
``drain_data`` and 1.213 mW in the command ports, about half of it in the
idle ports 2 and 3. A clock gate enabled by the load can save the clock pin
power of the drains and of the ports' buffer, head and input registers,
about 3.3 mW of the unit before the gates' own power. It saves nothing in the
slots, whose power falls only if the beat data is held steady at the slots
that are not written.

Tried and not kept
------------------

* ICGx2 RVT memory gates (gate-r1): 131 ps and a 195 ps edge into the pin
  at SS, so the memories were clocked 58 ps after the slice's registers.
* The H-tree trim of release 2.3 (gate-r1): +16.1 ps at FF after the slice's
  tree lost a buffer level.
* The allowance of release 2.1 with the slice delay buffers and a flavour
  knob over one level (gate-r2): -12.9 ps at SS.
* The spare lattice at 36 phases instead of 9, to bring the slice back to
  20 clusters: 21 clusters, so the change was not kept and the spare count
  stands in signoff/pending.

What was not run
----------------

* No run with back-to-back swaps: sign-off's power check runs the workload
  only, so the worst case of *Vestibule-MXU specification*, section Memory
  power by swap rate, is derived, not measured.
* No further clock gates (section The largest consumers).
* Mutant 105 of the top's draw survives and stands in signoff/pending: it
  changes only the idle reads of the memories, which no test at the pins
  can see.
* The spare cells are 264 and 270, not 240 a level as in release 2.3, and
  stand in signoff/pending; the floorplan check passed.
* Not run, as in release 2.3: fault lists for the spares, the protocol
  models (outside CI and sign-off), and two chained units through their
  Liberty views.
