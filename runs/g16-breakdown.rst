Release 1.4 at 625 ps (G0)
==========================

Before the 1.6 GHz grade was planned, release 1.4's routed tile and top were
timed at 625 ps. ``make timing-breakdown`` reads the netlists and SS
parasitics of the last whole sign-off runs of both levels (T27 and S23 in
the release build, the same layouts in ``build/signoff``) and times them in
a session of its own with the grade's functional constraints
(``constraints/yushan_tile_g16_func.sdc`` and
``constraints/yushan_dds_g16_func.sdc``), the top with release 1.4's tile
model at SS as its sign-off reads it. The layouts were not changed.
``scripts/timing_breakdown.py`` sorts the ends, and the figures below are
its output.

Tile
----

The tile misses by 22.8 ps at 524 of 8,835 timed ends (TNS -4,977 ps). Every
failing end is in a lane or in the chain stage behind the lanes:

===================  ===================================  ======  ==========
Unit                 Register group (pipeline cycle)      Ends    Worst ps
===================  ===================================  ======  ==========
lane evaluator       ``curve_high`` (4)                   15      -22.8
lane multiplier      ``partial_low`` (7)                  44      -21.2
lane evaluator       ``slope`` (3)                        18      -18.9
lane multiplier      ``partial_middle`` (7)               43      -17.2
lane multiplier      ``partial_high`` (7)                 34      -13.5
lane evaluator       ``linear`` (4)                       10      -15.7
lane evaluator       ``slope_high``, ``slope_low`` (3)    75      -13.6
tone state           ``frequency`` (0)                    55      -13.5
lane multiplier      ``product`` (8)                      32      -13.5
tone state           ``phase`` (0)                        70      -13.3
lane evaluator       ``curve``, ``curve_low`` (4, 5)      28      -13.3
lane                 ``magnitude`` (6)                    33      -13.0
chain stage          ``local_sum`` (9)                    12      -12.9
chain stage          ``east_data``, ``east_sum`` (10)     18      -12.4
others (7 groups)    squares, amplitude, tone flags       37      -13.5
===================  ===================================  ======  ==========

The worst path of each group is 10 to 19 cells deep, with 450 to 532 ps in
cells (the launching register included) and 1 to 11 ps in wires:

==================  =======  ========  ========  =====  ===  ===  ====
End group           Slack    Cells ps  Wires ps  Depth  LVT  RVT  SLVT
==================  =======  ========  ========  =====  ===  ===  ====
``curve_high``      -22.8    494.6     2.2       15     9    0    6
``partial_low``     -21.2    532.5     3.4       15     4    0    11
``slope``           -18.9    504.8     1.5       17     10   0    7
``partial_middle``  -17.2    502.9     3.4       12     5    2    5
``linear``          -15.7    511.7     2.2       19     0    0    19
``frequency``       -13.5    488.0     2.1       11     5    4    2
``phase``           -13.3    509.7     1.9       18     6    0    12
``east_data``       -12.4    497.3     11.3      10     0    5    5
==================  =======  ========  ========  =====  ===  ===  ====

The paths are bound by logic, not by distance: no path has more than 11 ps
of wire. Release 1.4's power recovery swapped 3,783 cells to a higher
threshold where 1.5 GHz left slack, and its RVT cells now sit on many of
these paths, so part of the miss is spent margin rather than structure. Of
all ends, 524 lie under 0 ps, 135 between 0 and 10 ps, 170 between 10 and
25 ps and 293 between 25 and 50 ps.

Top
---

The top misses by 3.6 ps at 3 of 9,651 ends, all in the efficiency table:
two of the gain products (``u_scheduler.u_table.product``, 12 cells deep,
486 ps in cells) and the sequencer's scaled amplitude (``sequencer_scaled``,
14 cells, 496 ps). 150 more ends lie within 10 ps.

Synthesis and placement at 625 ps
---------------------------------

The tile was then synthesized and placed at 625 ps by the 1.5 GHz flow's
script and settings, in the grade's build (``make tile-place GRADE=g16``):

================================  ==================  ==================
Figure                            1.5 GHz synthesis   625 ps synthesis
================================  ==================  ==================
cells                             19,480              20,262
SLVT share                        11.2%               12.4%
setup at placement, ideal clocks  (not run)           -15.3 ps
after the tree's repair           --                  +4.6 ps
after global route's repair       --                  +11.2 ps
================================  ==================  ==================

Synthesis at the grade's period alone closes the paths above with an SLVT
share far under the specification's 28%, so the grade's plan (the plan,
Speed grade G16) keeps the RTL and the multiply stages as they are.

Not run
-------

The breakdown reads setup at SS in the functional mode only. Hold and the
shift mode do not change with the functional period and were left to the
grade's own sign-off runs.
