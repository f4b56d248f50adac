Top GDS and netlist names
=========================

Two faults of our own first scripts, found on the first final database.

- The first GDS had the lower row of tiles 99.36 um below the die and one upper tile 50 um west of it.
  KLayout takes relative LEF paths from the DEF's folder and passes over a file that it does not find,
  so it never read the tile's LEF, made a macro of no size and placed mirrored instances about the
  wrong point. ``flow/top/stream.py`` now passes absolute paths and stops on a missing LEF. The GDS
  then spans (0, -0.023) to (345.222, 209.543) um, the tiles on their DEF places.
- Sign-off's crossings check stopped in reading the final netlist (``Failed to detect width for
  identifier \scan_lockup_0``): the lock-up latches and the channel trunk's buffers had nets of the same
  names as their instances. The nets are now named ``scan_into_tile_N`` and ``NAME_net``.

The GDS's top edge at 209.543 um is the power grid's M5 straps, which end 23 nm above the die; the M9
straps run 9 nm past both edges. Sign-off's decks have not yet been run on it (see the sign-off record).
