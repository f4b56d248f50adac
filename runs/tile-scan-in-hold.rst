Tile scan inputs: hold and setup windows that did not overlap
============================================================

The first clock tree run with stitched chains repaired every hold miss but four,
and those four stayed about 35 ps short at both corners. All four were the paths
from a ``scan_in`` port, through its port buffer, to the SI of the first flop of
its chain.

.. code-block:: text

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-9488] 4 endpoints that miss hold take setup slack, which setup repair has to win back.
   [WARNING RSZ-9487] That is taken back: setup repair did not win the slack back.
   cts: after repair, SS setup WNS 3.6 ps, TNS 0.0 ps, hold WNS -34.0 ps, TNS -82.3 ps
   cts: after repair, FF setup WNS 57.8 ps, TNS 0.0 ps, hold WNS -37.1 ps, TNS -123.6 ps

The cause was the scan inputs' budget. Their maximum input delay was
``period / 2 + 190`` (523 ps), which leaves about 100 ps at SS for the port
buffer, the wire and the flop's setup. The minimum of -22 ps needs about 55 ps
of delay after the port at FF, which is 120 to 140 ps at SS. No delay meets
both, so hold repair gave up on these ends.

Each scan input is driven by the lock-up latch of the previous tile or of the
top, which opens at the falling edge, so its data never changes early in the
cycle. We set the maximum input delay of ``scan_in`` to half the period, like
the other south inputs, which still meets the specification's input budget of
333 ps. The minimum stays at -22 ps, as the locked port limits require.

==================================  ===================  ===================
Clock tree stage, after repair      scan_in max 523 ps   scan_in max 333 ps
==================================  ===================  ===================
setup WNS at SS                     +3.6 ps              +1.9 ps
hold WNS at SS                      -34.0 ps             +22.1 ps
hold WNS at FF                      -37.1 ps             +8.8 ps
hold TNS at FF                      -123.6 ps            0
hold buffers                        1,462                1,451
==================================  ===================  ===================

A minimum input delay that follows from the latch (the data changes no earlier
than the falling edge) would spare the hold buffers on these four paths. The
locked limits do not allow a minimum above -22 ps on any functional input, so
that is left as it is.
