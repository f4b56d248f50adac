The 1.6 GHz grade (GT1 to GT4, GS1 to GS4, GO1, GO2)
====================================================

The grade was laid out from the RTL as it stands by ``make GRADE=g16``, the
tile first (plan, Speed grade G16). Both levels met setup and hold at
625 ps from their first layouts; what the sign-off runs found were the
tile's IR drop at its east edge and two cases of the locked bench that
fail at the grade's clock for reasons of the bench, not of the design.

Tile
----

The tile was synthesized at 625 ps with the 1.5 GHz script and settings,
placed in release 1.4's die and routed with 0 router violations. The flow's
figures at each stage, with its own extraction from the clock tree on:

==================  ==========  ==========
Stage               Setup, SS   Hold, FF
==================  ==========  ==========
placement (ideal)   -15.3 ps    --
clock tree          +2.1 ps     +9.1 ps
global route        +11.9 ps    +10.0 ps
detailed route      +13.1 ps    +7.1 ps
sign-off (GT2)      +17.2 ps    +7.0 ps
==================  ==========  ==========

GT1, the first whole sign-off run, failed ``ir`` on the 1.5 GHz grid:

::

  FAIL  ir           1 of 2 items passed, 844 s
          fail drop/VDD: 1.0866 % (at most 1), 7.61 mV at g_lane[3].u_lane.slope_base[14]$_DFF_P_ (48.465, 87.75)

The tile drew 19.3 mW against release 1.4's 17.7 mW, but the drop had more
than grown with the current: the average drop was 1.14 mV and the worst
7.61 mV, at the east edge. The grid's M5 pairs are placed every 5.4 um
about the middle of the die, so the outer pairs stand about 5 um inside
each side of the core, and the M1 and M2 rails there run that far to a
strap instead of at most half a pitch. The drop along a rail grows with
the square of its run. The grade's grid adds one M5 pair just inside each
side (``EDGE_STRAPS``), and GT2 read 0.53% on VDD (3.73 mV). The M6
straps, which are the tile's supply pins, did not change, so the top joins
the tile as before. Setup, hold, DRC, LVS, routing and ``frozen`` passed in
both runs.

Top
---

The top was synthesized from ``rtl/`` at 625 ps with GT2's tile views and
laid out in release 1.4's outline and column, 39.312 um wide (61.8% with
the scan netlist). Its flow reads the router's own extraction, which is
more optimistic at the top than sign-off's (design review, row Z1):

==========================  =================  =================
Run                         Flow, setup SS     Sign-off, setup SS
==========================  =================  =================
GS1, on GT1's tile          +40.6 ps           +15.7 ps
GS2, on GT2's tile          +39.1 ps           +14.4 ps
==========================  =================  =================

GS2's worst setup path is the efficiency table's gain product
(``amplitude_3`` to ``product[2][15]``), the group that G0 found failing by
3.6 ps in release 1.4; the release of ``core_rst_n`` at the grade's budget
of 312.5 ps keeps +20.1 ps of recovery at the reset synchronizer. Hold is
+9.4 ps. GS1 ran only the timing groups and ``frozen``.

GS2 failed ``levels``, since its configuration did not name the tile's own
run, which the sign-off command looks for under the tile's design name, and
without that run the top's power counted the SRAMs alone (33.7 mW). The
grade's configuration now gives the report's path. GT3 is the tile's run
again with the bench items listed in ``signoff/pending`` (``SIGNOFF OPEN``,
the figures of GT2), and GS3 the top's on GT3's verdict, with ``--record``:
``levels`` is open on the tile's open items, the block's power on the
workload is 266.3 mW, and every other figure is GS2's.

The locked bench at 625 ps
--------------------------

Both levels failed the same case of the bench in every check that runs it
(bench, coverage, mutants, gate-level):

::

  FAIL  bench        14 of 15 items passed, 391 s
          fail run/test=reset_phases: BENCH FAIL reset_phases: 1 errors, after: [34467000]
          ERROR reset 1 offsets end before the access does

``reset_phases`` asserts a reset at 72 offsets, each seven eighths of a core
period after the last, and checks that the offsets cover a whole register
access. At 1.5 GHz the offsets reach 41.4 ns against an access of 60 core
cycles (40 ns); at 625 ps they reach 38.9 ns against 64 cycles, still 40 ns,
since the access is 8 ``reg_clk`` cycles in both grades. The outcomes at all
72 offsets were correct. The case and the bench are locked, and a shorter
access would change ``reg_ack``'s cycle, so the item stands in
``signoff/pending`` (design review, row Z8).

In GS2 the top's synthesized netlist also failed every case from its first
random start state (seed1), with the routed netlist and the other start
states passing:

::

  fail synth/test=workload: fails from seed1: BENCH FAIL workload: 1 errors, after: [10000]
  ERROR reg_ack high for two cycles

From that state ``reg_ack``'s register powers up at 1, and its next state
at the first ``reg_clk`` edge of the register reset is 1 again, before the
reset reaches it through its synchronizer and two register stages. The
interface specification lets ``reg_ack`` change at edges 1 and 2 of a reset
(Outputs during a reset), while the bench's monitor reads two high cycles
as a fault from the first edge on. The 1.5 GHz netlists' draws never reached
that state. The item stands in ``signoff/pending`` too (row Z9).

Power
-----

Power on the same workload run at TT, sign-off's figures:

==========================  =============  =============
Figure                      Release 1.4    G16
==========================  =============  =============
tile, total                 17.659 mW      19.388 mW
tile, internal              10.851 mW      11.889 mW
tile, switching             6.765 mW       7.446 mW
tile, leakage               0.043 mW       0.053 mW
tile, clock tree            2.382 mW       2.532 mW
tile, registers             7.750 mW       8.224 mW
tile, other logic           7.528 mW       8.632 mW
tile, IR drop VDD           0.80%          0.53%
==========================  =============  =============

The grade's workload is the same number of cycles at a shorter period, so
its power rises about as the frequency, 6.7%, and the tile's by 9.8%, since
its cells are larger (3,668 against 3,574 um2) and carry more SLVT cells.
The power has no target. The block's figures are those of GS3.

Own checks
----------

GO1 is ``make own-checks signoff-own GRADE=g16`` on GT2's and GS2's
layouts and parasitics (the layouts of GT3 and GS3). Its 362 items passed
but ``check-ir``, which ran while GT3 emptied the tile's sign-off folder
and passed its 3 items once GT3 was written:

- flat timing: setup +14.4 ps at SS (the top's table products), hold +7.0 ps
  at FF (inside a tile); chain pairs +170.1 ps setup, +94.5 ps hold; row
  turn +60.4 and +159.8 ps; staging registers +128.9 and +20.3 ps; the
  resets' assertion reaches its registers in 343.7 and 206.1 ps, under
  625 ps;
- clocks: tile insertion at most 175.4 ps and skew 21.7 ps, block skew
  56.5 ps and root to flip-flop 395.6 ps at SS;
- views: the tile's within 7.1 ps of flat timing (clock to output at SS),
  the block's within 1.1 ps, in both modes;
- SLVT: tile 15.3%, top 8.2%, block 14.8%; IR sum 1.71% on VDD;
- scan shift through the tile's four chains, also with the gates closed, and
  the block's five; the four-state run; the chain latency of 2 cycles at
  every strap; no shape on the reserved M7 tracks; reset domains; spares
  1.00% at both levels; both levels' netlists equivalent to the RTL;
- M7 coupling: 79 passed, setup loses at most 15.0 ps, hold 1.0 ps.

Release build
-------------

``make signoff-g16 SIGNOFF_FLAGS=--release`` in a clean checkout of
``d36e740`` (GT4, GS4, GO2) rebuilt release 1.4's layouts for the
``[frozen]`` starts, laid out the grade and gave the same DEFs as GT2 and
GS3 byte for byte. Both sign-off runs failed only on the checks that
``signoff/pending`` lists (bench, coverage, mutants and gate-level, and the
block's ``levels`` on the tile's verdict), since the release bars fail open
items; ``frozen`` and ``record`` passed at both levels. GO2 passed all 364
own-check items with GO1's figures (``runs/excerpts/*_g16_release_1_5.txt``
and ``*_g16_paths.txt``).

Not run
-------

The grade's mutant draws did not run: the draw needs every case to pass
with no mutant on. The RTL is the 1.5 GHz grade's, whose draws judge it. The
own checks that read only the RTL (the queue's unit bench, the reset,
staging and far-start benches, the tone survivors' proofs and the RTL's
four-state run) are not repeated in the grade's build, and its reset-domain
check does not run its bad input, release 1.1's top, which the 1.5 GHz
build judges.

The two bench items were fixed in the bench and its case generator for
release 1.5.1, and the grade's mutant draws have run since
(``bench-grades.rst``).
