Yushan-DDS release 1.0
======================

Release 1.0 is commit ``7156335``. It holds the full-size slice, 120 tones in
twelve tiles of five lanes and a top level with three SRAMs, routed to GDS at
both levels, and the hand-off views of each level. The RTL is the one frozen
at ``ec3f0e8`` with one change since, which makes the queue accept a push in
the cycle of a take from a full queue, as the interface specification gives
(``c12ad66``, ``runs/top-queue-full-push.rst``). Later commits change only
documents and records.

Runs
----

The release was built from an empty build folder in a clean checkout of
``7156335`` with ``make signoff SIGNOFF_FLAGS=--release``, which builds both
levels to GDS, runs the sign-off command whole with the release bars on the
tile and then on the block, and then every one of the project's own checks.
``make handoff`` followed in the same checkout.

=====  ========================================  ==============================================
Run    What                                      Result
=====  ========================================  ==============================================
T15    tile, whole sign-off, ``--release``       SIGNOFF PASS, 28 checks
S8     block, whole sign-off, ``--release``      SIGNOFF PASS, 30 checks, ``record`` within 2%
                                                 of every recorded figure
O3     own checks on the layouts of T15 and S8   208 items passed, 0 failed: flat timing,
                                                 clocks, views, SLVT, scan shift, four-state
                                                 run, chain latency, M7, IR sum, equivalence
--     ``make handoff``                          56 checks passed (tile 26, block 30): files,
                                                 constraints and their slack, LEF, M7 tracks
=====  ========================================  ==============================================

Both routed DEFs of the release build are byte for byte those of the clean
checkout of ``7817d19`` (runs T14, S7 and O2), from which the README takes
its figures, and S8 reproduced every recorded figure of S7 (setup +45.3 ps,
hold +8.2 ps, power 247.6 mW). The verdict lines of T15 and S8 are in
``runs/excerpts/yushan_tile_release.txt`` and
``runs/excerpts/yushan_dds_release.txt``.

What each figure rests on
-------------------------

========================================  ========================================
Figure                                    Runs
========================================  ========================================
setup and hold of each level, IR drop,    T14, S7 (recorded); T15, S8 (release)
power, area, bench, coverage, mutants
flat timing, clocks, SLVT, tile views,    O2; O3 (release)
scan shift, four-state run, chain
latency, M7 tracks, IR sum, equivalence
========================================  ========================================

Power and IR drop rest on 3 mW assumed for each SRAM, and the SRAMs are timed
through a typical-only Liberty view with a 10% derate, so those figures are
estimates.

Hand-off
--------

``make handoff`` writes one folder for each level in ``build/handoff``. A
MANIFEST in each lists every file with its checksum, generator, corner or
mode, and the commit.

==========================================  ================  ======================================
File                                        Corner or mode    Made by
==========================================  ================  ======================================
``yushan_tile.gds``, ``yushan_dds.gds``     --                ``flow/common/stream.py``,
                                                              ``flow/top/stream.py``
``*.lef``                                   --                ``flow/tile/abstract.tcl``,
                                                              ``flow/handoff/abstract.tcl``
``*.v``                                     --                the routing stages
``*.spef``                                  every corner      ``flow/common/extract.tcl``
``*_ss.lib``, ``*_tt.lib``, ``*_ff.lib``    SS, TT, FF        ``flow/tile/views.tcl``,
                                                              ``flow/handoff/timing_model.tcl``
``*_func.sdc``, ``*_shift.sdc``             func, shift       ``flow/handoff/resolve_sdc.tcl`` and
                                                              ``flow/handoff/write_sdc.py``
==========================================  ================  ======================================

The constraints source nothing outside their folder. The chip's integrator
finds the outline, pins, supply, clocks, port budgets, scan and resets in the
integration notes.

``make handoff-views`` compares the block's Liberty views with the block's
flat timing at its ports, as the tile's are compared, on the release build.
The specification sets no bar for the block, and the figures are these (worst
difference over the ports, functional mode):

=======  =========================  =========  ======================  ======================
Corner   Setup, resets left out     Hold       Clock to output, late   Clock to output, early
=======  =========================  =========  ======================  ======================
SS       4.6 ps                     15.3 ps    7.9 ps                  0.6 ps
TT       2.8 ps                     10.7 ps    5.7 ps                  0.7 ps
FF       2.0 ps                     8.0 ps     4.0 ps                  0.6 ps
=======  =========================  =========  ======================  ======================

At the reset pins the views are optimistic by up to 342.6 ps of setup (SS),
since their writer leaves out the resets' maximum-delay bounds, and at
``reg_wdata`` they are pessimistic on hold by up to 15.3 ps.

Open items
----------

No item of the sign-off command or of the project's own checks is open, and
``signoff/pending`` is empty. These limits remain, each stated where it
belongs:

- Power, IR drop and every path through an SRAM are estimates, since the
  SRAMs have only a typical Liberty view and 3 mW is assumed for each
  (integration notes, Known limits).
- The committed bench cannot see the cycle of a take from a full queue, so
  the queue's outcome there rests on a probe and an argument
  (``runs/top-queue-full-push.rst``).
- Two mutants of the block's draw change no output in functional operation
  and survive (``runs/top-mutant-survivors.rst``).
- The block's Liberty views are optimistic at the reset pins, whose
  maximum-delay bounds the writer leaves out; the specification sets no bar
  on the block's views.
