Tile views against flat timing
==============================

The specification holds the tile's Liberty views within 10 ps of flat
extracted timing on every path through a tile pin, at SS, TT and FF. The own
check of run O1 missed that on clock-to-output arcs:

.. code-block:: text

   FAIL  views SS clock to output max: 1848 arcs, 443 beyond 10 ps; worst u_tile_5 chain_bus_out[41] fall: model 374.1 ps (356.3 as written), flat 359.4 ps
   FAIL  views TT clock to output max: 1848 arcs, 9 beyond 10 ps; worst u_tile_5 chain_sum_out[4] fall: model 270.8 ps (257.9 as written), flat 259.4 ps

Every arc beyond 10 ps belonged to ``u_tile_5``, whose outputs drive the row
turn's 115 um wires.

Diagnosis
---------

The first reading was that the views carried the 5% derate, which the top
applies again. Writing the SS view from constraints without any derate
showed otherwise: the clock-to-output tables came out identical to the last
digit, so the writer already leaves derates out of delay arcs. The setup and
hold arcs moved by 18 ps, which says that they do carry the derate, and that
is right, since the top derates no check arc. Two other causes remained.

- The views were written from the router's own extraction. With the same
  rules, OpenROAD with the platform's via resistances, which is how sign-off
  extracts, gives the tile 10.98 pF of wire capacitance against the router's
  12.37 pF. Timed alone at 19.4 ps of clock slew and 11.7 fF of load,
  ``chain_bus_out[12]`` arrives at 352.8 ps with sign-off's parasitics and
  at 360.0 ps with the router's, and the view said 359.5 ps.
- The check looked each arc up at the net's whole capacitance (11.6 fF on the
  row turn), while the top's timer drives an effective capacitance through
  the wire's resistance. The check's own record of that load fell back to the
  whole capacitance without saying so.

Fix
---

- The views stage extracts the routed tile with OpenROAD from the DEF, with
  the platform's via resistances (``flow/common/extract.tcl``). Its file
  equals sign-off's, and the views and the hand-off read it.
- The check now times the top twice in each mode and corner: flat, with the
  tiles' netlists and parasitics, and with the tiles' models, as the top's
  sign-off reads them. It compares the required times at every tile input
  and the arrival times at every tile output, both from the block's clock
  root, so a difference is the model's error on every path through that
  pin. Chain ports and ``core_rst_n`` are judged in the functional mode and
  the scan ports in the shift mode. The strapped index and the test controls
  are constant in both modes and are listed.
- A test model 11 ps off flat timing makes the check fail
  (``tests/test_own_timing.py``).

Results
-------

First trial, on the block layout of S4 at SS in the functional mode, worst
difference over all tile pins:

==========================  ===========  =================  ======================
Arc                         old views    router's RC,       sign-off's RC,
                                         new check          new check
==========================  ===========  =================  ======================
setup                       9.3 ps       7.4 ps             2.0 ps
hold                        9.5 ps       7.3 ps             2.2 ps
clock to output, late       14.7 ps      11.3 ps            6.7 ps
clock to output, early      13.0 ps      9.7 ps             5.5 ps
==========================  ===========  =================  ======================

The old views' column is O1's table lookup.

Run O2 judged the new views on the layouts of T14 and S6 (clean checkout of
``7817d19``) in both modes at every corner: 24 passed, worst difference over
all tile pins:

==========================  ==========  ==========  ==========
Arc                         SS          TT          FF
==========================  ==========  ==========  ==========
setup                       2.2 ps      2.2 ps      1.9 ps
hold                        2.3 ps      2.2 ps      2.0 ps
clock to output, late       7.4 ps      5.6 ps      4.4 ps
clock to output, early      6.2 ps      4.6 ps      3.6 ps
==========================  ==========  ==========  ==========

The worst arcs are ``u_tile_5``'s chain outputs into the row turn:

.. code-block:: text

   PASS  views func SS clock to output max: 1848 arcs, 0 beyond 10 ps; worst 7.4 ps at u_tile_5 chain_sum_out[15] rise from ^: arrival 573.9 ps with the model, 566.5 ps flat (at u_tile_5/hold2069/Y)

Reading O2's shift-mode facts showed a hole: the flat facts kept only paths
launched at the rising edge, and the scan inputs of ``u_tile_1`` to
``u_tile_11`` are launched by the previous tile's lock-up latch at the
falling edge, so they had no figure on either side and were not compared.
The check passed without them. The facts now keep every launching edge, and
the check fails a timed port that is compared nowhere in a tile where it is
not held constant; on O2's shift facts it then fails for those eleven tiles.
A session pair with the corrected script at SS in the shift mode, on the same
layouts, compared 1,822 setup and hold arcs, the scan inputs included, within
2.3 ps, and every clock-to-output arc within 7.4 ps. TT and FF in the shift
mode with the scan inputs are judged by the release runs' own checks.
