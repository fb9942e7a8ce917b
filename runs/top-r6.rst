top-r6: first passing sign-off of the top
=========================================

Commit e7d140d for the layout (``make signoff SIGNOFF_ARGS=--record``
rebuilt the slice and then the top from its floorplan on the slice of
slice-r7), and commit db6273c for the configuration of the final whole run
(``make mxu_top-signoff SIGNOFF_ARGS=--record``).

top-r5 had been open on drop, DRC and levels. The top's grid changed in
three ways. The M8 and M9 mesh went from 20 to 10 um pitch and the M6 and M7
straps over the slices from 5.4 and 10.8 to 2.7 and 5.4 um, because the
slices' current enters the top's grid through them. The M5 to M8 via stacks
of the spine took ``-cut_pitch {0.34 0.08} -max_rows 2``. The first whole
run on this layout passed DRC but could not judge the drop, because the
assumed bump feed points no longer lay on an M9 strap::

    error drop/VDD: power.sources: ['M9', 13.68, 7.0] lies on no wire of VDD

The bump array stayed the same (40 um per rail). Each bump's 12 um pad now
feeds the two straps of its rail under it, 5 um either side of its centre.
The drop then passed, and the whole run gave::

    SIGNOFF PASS mxu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

======================================  ========  ========
Figure                                  top-r5    top-r6
======================================  ========  ========
Setup slack, SS (ps)                    98.1      85.2
Hold slack, FF (ps)                     5.8       2.4
Clock latency, SS (ps)                  323.7     322.6
Clock skew (ps)                         27.4      31.3
Static drop (% of supply)               4.64      1.28
Power, workload (mW, with slices)       88.2      88.2
DRC rules failed                        2         0
Hold buffers (% of cell area)           6.42      4.90
Cell area (um2)                         5,333     5,209
Router violations                       0         0
======================================  ========  ========

Flat timing of both levels (``make flat-timing``) gave 39.4 ps of setup at
SS and every top-to-slice and slice-to-top path held by 44 ps or more at FF,
but one of the top's own input paths missed hold by 1.2 ps in both modes::

    FAIL  hold: worst -1.2 ps, total -1.2 ps
    scan_in[16] -> g_port[0].u_port.buffer_entry[2][7]$_DFFE_PP_/SI

Flat, the mean clock arrival that the SDC's port budgets count from takes in
the slices' registers, which moves the reference of the top's inputs. The
top alone holds this path. It stays in signoff/pending.
