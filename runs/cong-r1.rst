cong-r1: the congestion map of the first global route
=====================================================

The top of release 4.3's sources at f648bc1 (release 4.2 with ``REVISION``
0x0000_4300) placed and given its clock tree by the 4.2 flow, on the slice
of rebuild-4.2, 8 threads. The one changed constant moved the placement,
and the first global route came out at 342 tracks (peak 106% at (91.2,
82.1) um) against rebuild-4.2's 451 (110% at (91.2, 77.5) um).

The map was written by ``scripts/first_route_map.tcl`` on the clock tree
stage's layout (one route without the overflow rounds, every gcell's
capacity and usage) and read by ``scripts/congestion_map.py`` (``make congestion-map``). Vertical
usage, M3, M5 and M7 together, in percent of capacity over 2.28 um
squares of the spine (the north slices stand west of x 77 and east of
x 112, from y 75.6)::

      84.0  62  67  52  60  62  69  74  75  75  73  76  70  54  57  54  53
      81.8  65  63  51  59  64  73  78  74  76  71  76  67  56  60  59  55
      79.5  64  62  53  62  65  72  76  74  78  71  72  62  57  65  66  59
      77.2  66  64  57  59  65  67  74  71  78  68  69  64  53  61  68  65
      74.9  62  69  59  59  61  63  72  63  68  63  68  61  52  63  68  66
      72.6  47  65  55  58  62  59  69  63  66  63  67  64  59  60  69  62
            77  79  81  83  86  88  90  93  95  97  99 102 104 106 108 111

The crowded band is the spine's middle, x 86 to 100 um, just north of the
channel, where 603 nets cross y = 80 um on vertical layers: 292 are the
south slices' drain rows on their way to the merge at the north edge, the
rest the slots, the landing and clock nets. The ring node's spare
clusters 09 and 10 stand at (80.8, 79.7) and (80.8, 81.8) um, 10 um west
of the band, where the usage is 50 to 65%. The specification names this
crossing as the place where each floorplan is judged at global route
(*Vestibule-MXU specification*, section Outline).

Each line below is one route on this same layout with one thing taken out
(a scripted edit of the loaded database, not saved):

================================================  ===============  ==========
Taken out                                         Overflow         Peak
================================================  ===============  ==========
nothing                                           342 tracks       106%
the ring node's clusters 09 and 10 (32 cells)     343              107%
all 244 spare cells                               349              108%
all 5,013 hold buffers                            346              106%
the south slices' 512 drain pins (*)              350              108%
the non-default rule of the 356 clock nets        281              95%
the clock tree (placement stage, 3_place)         286              91%
================================================  ===============  ==========

(*) The pins were cut from their nets, and the buffers that the
placement's repair put on the long rows stayed, so this line takes out
only the first leg of each row.

Neither the spares nor the hold buffers drive the first route's overflow.
The clock tree's non-default rule lifts the peak above 100%, in the spine
centre where the top's tree fans out, and adds about 60 tracks. The other
280 tracks lie on about 280 gcell edges spread over the spine, the channel
and the north band, one track each.
