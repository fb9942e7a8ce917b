rebuild-4.2: release 4.2 rebuilt as the base of release 4.3
===========================================================

``make signoff`` in a fresh clone of 6c03724 (release 4.2's sources with
later documents) beside the lock, empty build folder, 8 threads, on the
host of the 4.3 runs. All 40 steps passed in 3,624 s, with SIGNOFF PASS at
``mxu_slice`` (29 passed) and ``mxu_top`` (30 passed). Both final DEFs are
byte-equal to those of release-4.2 (SHA-256 7f1d5992 and 3bca26f2, first
eight digits), so the 4.3 work starts from the signed-off layouts.

The top's route log gives the first global route figures that release 4.2
recorded::

    Overflow of the first routes: 451 tracks on 342 gcell edges
    Tightest area (91.2, 77.5) (93.5, 79.8) um: 110% of what detailed routing can fill

The slice build of this run served the top experiments cong-r1 to scan-r2
(copied, with the kit's fast memory view, into each experiment's build).
