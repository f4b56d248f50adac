Tile: first whole sign-off on the routed layout
===============================================

The routed tile with its lock-up latches back on the registers' tree
(``tile-lockup-latch.rst``) went through the whole sign-off run
(``signoff run signoff/yushan_tile.toml --record``, commit after "Take the tile
through clock tree, routing, GDS and views"). The bench ran through the top's
bench, on all twelve copies. Of 26 checks that apply, 25 passed:

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  clocks       10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  sdc          19 of 20 items passed
     fail output_delay/shift: scan_out[0], scan_out[1], scan_out[2] and 1 more: [-0.03, 4.82] ns against the mean clock arrival at SS (min at most -0.03, max at least 4.9)

The one miss was in the configuration: the new ``scan_out`` budget of
``period / 2 - 180`` gives 4.82 ns in shift mode, and only the functional
entry had been lowered. With the shift entry set to the same rule, ``--only
sdc`` passed 20 of 20.

=========================  ===========  ==========================================
Figure                     Value        Limit
=========================  ===========  ==========================================
setup slack (worst mode)   +18.7 ps     0
hold slack (worst corner)  +8.0 ps      0
clock latency (SS mean)    184 ps       380 ps inside a tile
clock skew                 11.1 ps      60 ps inside a tile
clock slew at TT           28.7 ps      60 ps
static IR drop             0.81 %       1.0 % (the tile's share of 3 %)
power, workload, TT        17.9 mW
mutants caught             26 of 30,    85 % and 70 %
                           17 of 20
RTL coverage               100 %        90 % of lines and branches
=========================  ===========  ==========================================

Not run here: flat timing across the block, the tile's views against flat
timing and the summed IR drop, which the project's own scripts check.

Second whole run
----------------

With the shift-mode entry mended and the bench of the mutant answers in
place, the whole run gave ``SIGNOFF PASS yushan_tile: 26 passed`` (its lines
are in ``excerpts/yushan_tile_signoff.txt``). The layout was the same as in
the first run; the figures did not move.
