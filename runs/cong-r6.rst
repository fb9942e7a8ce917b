cong-r6: the drain merge over the north slices
==============================================

The 256 merge registers held in the north band over the north slices
during global placement (bits 0 to 127 over ``u_slice2``, 128 to 255 over
``u_slice3``), so that the merge's OR gates, and with them the south
slices' drain rows, would leave the spine's middle. A work-tree change of
the placement script on cong-r1's sources.

At placement the first global route overflowed by 628 tracks at 106%, in
the north band's corner at (73.0, 136.8) um, against 286 at 91% for
cong-r1's placement. The clock tree stage then stopped on 8.15% hold
buffers. Not kept.
