slice-r6: spine budgets from the routed top
===========================================

The slice SDC now takes its port budgets from the routed top: inputs arrive
30 to 260 ps after the slice's mean clock arrival, and drain data must reach
its pins 620 ps before the next edge and hold 10 ps past it. The slice was
built again from the floorplan, and ``make mxu_slice-signoff
SIGNOFF_ARGS=--record`` ran the whole sign-off. The verdict is
``SIGNOFF FAIL mxu_slice (not signed off): 26 passed; failed: sdc``.

Gate-level simulation passes on both netlists, since the top's assertions
now wait for the first reset. The one failure is in the constraints::

    fail input_delay/shift: drain_bank, drain_row, drain_valid and 96 more:
      [0.03, 0.26] ns against the mean clock arrival at SS (min at most 0, max at least 6)
    fail output_delay/shift: drain_data[0], drain_data[100], drain_data[101] and 253 more:
      [-0.01, 0.62] ns against the mean clock arrival at SS (min at most 0, max at least 6)

The SDC sets the functional budgets in both modes, while the limits for the
shift mode ask for 60% of the 10 ns shift period on every port. The layout
is not involved. Both items stand in signoff/pending until the SDC gives
shift mode its own budgets.

=============================  ==========  ==========
Figure                         slice-r5    slice-r6
=============================  ==========  ==========
Setup slack, SS (ps)           54.0        49.1
Hold slack, FF (ps)            13.7        13.6
Static drop (% of supply)      0.29        0.29
Power, workload (mW)           19.5        19.6
Clock latency, SS (ps)         199         204
Clock skew (ps)                25          14
Clock slew, TT (ps)            24.9        36.6
Hold buffers (% cell area)     4.33        3.78
Cell area (um2)                1,758.5     1,758.2
Wire length (um)               69,337      69,187
Router and DRC violations      0           0
=============================  ==========  ==========
