Vestibule-MXU integration notes
===============================

Vestibule-MXU is delivered as one hard block, ``mxu_top``, about 170 x 205 um
in ASAP7, with its four ``mxu_slice`` partitions already placed inside it. You
connect it to the four cores and the L2 of one cluster, to the configuration
ring, to the clocks and resets, to the scan ports and to the power grid. Ports,
budgets and behaviour are specified in doc/interface.rst, and the design in
doc/specification.rst.

What the unit needs from its neighbours
---------------------------------------

The unit gives correct results only when the cores and the L2 keep to these
rules, and its full rate only when they also meet the figures among them.

Cores
~~~~~

* Send the L2 read of a LOAD only after the unit has pulsed
  ``coreN_rsp_load`` for it. A beat that arrives before its reservation lands
  in another reserved slot, or, when the core has none waiting, is dropped
  and sets a bit of ``ERROR``.
* Take the end of a STORE from ``coreN_rsp_valid``, which is given once all
  eight rows have left the north port.
* Reset together with ``rst_n``, and drop every command and L2 read that is
  outstanding when it is asserted.
* For the full rate of 64 MACs per cycle, at least two cores must stream LOAD,
  MAC pairs into tiles that stay resident.

L2
~~

* Return the beats of each core in the order of that core's
  ``coreN_rsp_load`` pulses, with the core in ``l2_ld_core``. The unit never
  holds back a beat outside reset, so the L2 needs no buffer for it.
* For the full rate, deliver each beat at most 12 cycles after its
  ``coreN_rsp_load`` pulse.
* Give the store port a buffer of 16 rows (``L2_STORE_CREDITS``), and pulse
  ``l2_st_credit`` for one cycle for each row that leaves the buffer. A
  credit above 16 is ignored and sets ``ERROR`` bit 4.
* For one row a cycle, return each credit at most 6 cycles after its row was
  on the north pins.
* Reset the load channel and the store buffer with ``rst_n``, dropping
  outstanding reads and rows. After the reset the unit counts 16 free
  entries again.

Configuration ring
~~~~~~~~~~~~~~~~~~

The unit is one node of a daisy-chained ring on ``ring_clk``. Flits (42 bits
with a valid) enter on the south edge and leave on the north edge one ring
cycle later, and the ring has no backpressure. Each cluster has
its own ring, and the unit answers to node ``RING_NODE``, which is 0. The
other nodes of the cluster's ring must therefore use numbers 1 to 15. While the ring domain is in reset the unit drops
flits and holds ``ring_out_valid`` low.

Clocks and resets
-----------------

==============  ===========================  ==========================================
Signal          Value                        Notes
==============  ===========================  ==========================================
``clk``         900 MHz (func), 100 MHz      enters at the centre of the south edge,
                (shift)                      insertion delay in the block at most 595 ps
``ring_clk``    200 MHz (func), 100 MHz      asynchronous to ``clk``
                (shift)
``rst_n``       active low                   core domain, shared with the cores and the
                                             L2 channels
``ring_rst_n``  active low                   ring domain
``scan_en``     low in func, high in shift   both clocks run in shift
==============  ===========================  ==========================================

Both resets may be asserted asynchronously, and each is released through a
synchronizer inside the block, so you need no synchronizer of your own. Keep
each clock running while its reset is asserted. Either reset can be used
alone, and doc/interface.rst states what the other domain then sees. The
block's Liberty arcs include its clock insertion delay of up to 595 ps, which
your clock tree balances against the cores' and the L2's flops.

Hand-off views
--------------

``make signoff`` builds every level from the checkout, and ``make
mxu_top-handoff`` (or ``mxu_slice-handoff``) writes the views of a level
into build/<level>/handoff/. Each timing view is written in a session with
that corner alone, from the level's SDC without ``set_driving_cell``.

=================  ==================================================  ===============================
View               File                                                Notes
=================  ==================================================  ===============================
Layout             build/<level>/6_final.gds                           the top holds the slices' GDS
Abstract           handoff/<level>.lef                                 pins and obstructions
Timing             handoff/<level>_SS.lib, _TT.lib, _FF.lib            SS 0.63 V 100 C, TT, FF
Netlist            handoff/<level>.v                                   slices as instances at the top
Parasitics         handoff/<level>_SS.spef, _FF.spef                   for flat timing
Constraints        handoff/<level>.sdc, constraints/<level>.sdc        ps and fF, ``SDC_MODE`` func or
                                                                       shift
=================  ==================================================  ===============================

For timing at the chip you can use the block's Liberty, or time it flat from
both netlists with each slice's SPEF read under its instance path. The SDC
sources a script installed with the sign-off command for its port budgets.

The backing memories are the kit's ``fakeregfile_64x64``, which has a LEF and
a typical-corner Liberty view but no layout. The GDS therefore holds an empty
cell for each of the eight memories, and its timing and power figures for the
memories are estimates.

Placement and orientation
-------------------------

You place only ``mxu_top``. Its core, L2 load return, ring input and scan
input ports are on the south edge, and its L2 store, ring output and scan
output ports on the north edge, so place the block with its south edge towards
the cores and the L2 load path. Inside the block the slices sit as two
mirrored pairs around the spine.

==============  ===========  ============
Instance        Place        Orientation
==============  ===========  ============
``u_slice0``    south-west   R0
``u_slice1``    south-east   MY
``u_slice2``    north-west   MX
``u_slice3``    north-east   R180
==============  ===========  ============

The block routes signals on M1 to M7 and uses M8 and M9 for its own power
grid over its whole outline, so chip signals cannot be routed across it.

Power
-----

The block's supplies are ``VDD`` and ``VSS``, brought out as straps on M9.
Connect your grid to those straps. The block's static IR drop budget is 2% of
the supply on each rail from its M9 straps inward (0.5% in a slice and 1.5% in
the top), and the drop of your grid up to the straps comes on top of it. The
analysis assumes 2 mW for each of the eight memories, which is an estimate.

Scan
----

============  ===  =====  ======  =================================================
Port          Dir  Width  Edge    Chains
============  ===  =====  ======  =================================================
``scan_en``   in   1      south   shift enable of every chain and clock gate
``scan_in``   in   32     south   chains 0 to 15 in the slices, 16 to 31 in the top
``scan_out``  out  32     north   same numbering
============  ===  =====  ======  =================================================

Every chain is under 600 flops. Some of the top's chains hold the ``ring_clk``
flops, so pulse both clocks during shift. The ASAP7 scan flop has only an
inverted output, so take each chain's length and polarity from the stitched
netlist when you write patterns.
