Top timing: scan paths through the tiles
========================================

With the routed tile's views the top missed setup at SS by 73 ps at global route, all on scan paths:
from the top's lock-up latches into ``u_tile_0/scan_in`` and from each tile's ``scan_out`` into the
next tile's ``scan_in``::

    -73.0 scan_lockup_1 -> u_tile_0      (latch open at the falling edge, tile captures at the next rise)
    -26.2 u_tile_8 -> u_tile_9           (scan_out[3] from the tile's own lock-up latch)

Both ends of each path are lock-up latches, so these paths have half a period. They carry data only in
scan shift, which runs at 100 MHz. Two changes followed:

- The layout flow now reads ``constraints/yushan_dds_layout.sdc``, which times both modes at once with
  ``scan_en`` free, and leaves out the setup of paths through the tiles' scan pins. Hold stays.
- The functional mode's constraints hold ``scan_en`` and ``test_mode`` at 0. Sign-off then still timed
  the same paths (22 ends, -70.7 ps), because the tile's Liberty view keeps the ``scan_in`` arc, which
  case analysis cannot reach. The functional mode now has a false path through ``u_tile_*/scan_in[*]``.
  Its proof is the tile's equivalence check, which holds ``scan_en`` at 0.

====================================  ===========  ===========
Sign-off timing, func SS              before       after
====================================  ===========  ===========
worst setup slack                     -70.7 ps     +60.7 ps
ends under zero                       22           0
worst hold slack (FF)                 +10.4 ps     +10.4 ps
====================================  ===========  ===========

Shift mode times the same paths at 10 ns with 4.6 ns to spare. The false path is an exception inside
one clock, so it needs the project's proof: sign-off lists it as not proved here.

The top's own lock-up latches were later taken out with the change of chain order (see the record of the
scan chain order), so only the paths from one tile's ``scan_out`` to the next tile's ``scan_in`` remain
under this exception.
