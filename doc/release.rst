Yushan-DDS releases
===================

Release 1.1 is commit ``53c7efb``. It holds the full-size slice, 120 tones in
twelve tiles of five lanes and a top level with three SRAMs, routed to GDS at
both levels, and the hand-off views of each level. The RTL is that of
release 1.0. Later commits add the coupling check (``make check-coupling``,
its scripts and tests), which reads the routed layout, and change documents
and records; none changes what the release builds.

Changes since 1.0
-----------------

- The release of ``core_rst_n`` has ``sync_in``'s window at the pin (333 ps
  at most, 0 ps at least after the ``core_clk`` edge at the registers), and
  ``reg_rst_n`` the register port's, both checked for recovery and removal at
  their synchronizers in both modes. The flow's hold repair put delay buffers
  on the reset inputs, where removal had failed by 51 ps at SS on the 1.0
  layout (``runs/top-reset-release.rst``).
- The top routes its signals and clock on M2 to M6, and M7 holds only the
  grid. With switching wires on every reserved M7 track, the 1.0 layout lost
  up to 54 ps of setup; the new one loses at most 15.1 ps and fails nothing
  (``runs/top-m7-coupling.rst``).
- The block's Liberty views are written by mode and fitted to the block's
  own timing, and are held to 10 ps of flat timing at every timed port in
  both modes, by ``make handoff`` and by the own checks of ``make signoff``
  (``runs/top-block-views.rst``).
- The segment queue has a unit bench that pushes in each cycle around a take
  from a full queue, and fails on the RTL before ``c12ad66``
  (``make check-queue``, design review row F8).
- CI runs its checks three at a time after the flow.

Runs
----

The release was built from an empty build folder in a clean checkout of
``53c7efb`` with ``make signoff SIGNOFF_FLAGS=--release``, which builds both
levels to GDS, runs the sign-off command whole with the release bars on the
tile and then on the block, and then every one of the project's own checks.
``make handoff`` followed in the same checkout. ``make signoff`` runs its
steps one after another, and so ran the flat timer sessions of the own
checks one at a time; after its first two of six we stopped it and ran the
remaining step as ``make -j3 signoff-own`` in the same checkout, which runs
the same sessions three at a time. The routed DEFs are byte for byte those
of the working build from which S10 recorded the block's figures and ``make
check-coupling`` ran (C2).

=====  ========================================  ==============================================
Run    What                                      Result
=====  ========================================  ==============================================
T17    tile, whole sign-off, ``--release``       SIGNOFF PASS, 28 checks
S11    block, whole sign-off, ``--release``      SIGNOFF PASS, 30 checks, ``record`` within 2%
                                                 of every figure recorded by S10
O4     own checks on the layouts of T17 and S11  256 items passed, 0 failed: flat timing,
                                                 clocks, tile and block views, SLVT, scan shift,
                                                 four-state run, chain latency, queue bench, M7,
                                                 IR sum, equivalence
--     ``make handoff``                          96 checks passed (tile 26, block 30, block
                                                 views 40): files, constraints and their slack,
                                                 LEF, M7 tracks, the block's views against flat
                                                 timing in both modes
=====  ========================================  ==============================================

The verdict lines of T17 and S11 are in
``runs/excerpts/yushan_tile_release.txt`` and
``runs/excerpts/yushan_dds_release.txt``.

Block views against flat timing
-------------------------------

Worst difference over the block's timed ports, from the own checks of O4
(every port in both modes, 115 ports, of which ``scan_en`` and
``test_mode`` are held constant in both):

=====  ======  =======  =======  ======================  ===============
Mode   Corner  Setup    Hold     Clock to output,        Input to output
                (ps)     (ps)     late, early (ps)        (ps)
=====  ======  =======  =======  ======================  ===============
func   SS      0.0      0.0      0.6, 0.1                0.4
func   TT      0.0      0.0      0.4, 0.1                0.3
func   FF      0.0      0.0      0.3, 0.1                0.2
shift  SS      0.7      1.0      0.5, 0.1                1.0
shift  TT      0.7      1.0      0.3, 0.1                0.7
shift  FF      0.7      1.0      0.3, 0.1                0.5
=====  ======  =======  =======  ======================  ===============

The figures are this small because the views' tables were fitted to the
block's own timing at the specification's port driver and load, which for
paths that stay in the top is the flat timing's own netlist and parasitics
(``runs/top-block-views.rst``). The tile's views lie within 6.9 ps of flat
timing at every tile pin (O4).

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
``yushan_tile_*.lib``                       SS, TT, FF        ``flow/tile/views.tcl``
``yushan_dds_*.lib``                        SS, TT, FF        ``flow/handoff/timing_model.tcl`` and
                                                              ``flow/handoff/model_arcs.py``
``*_func.sdc``, ``*_shift.sdc``             func, shift       ``flow/handoff/resolve_sdc.tcl`` and
                                                              ``flow/handoff/write_sdc.py``
==========================================  ================  ======================================

The constraints source nothing outside their folder. The chip's integrator
finds the outline, pins, supply, clocks, port budgets, scan and resets in the
integration notes.

Open items
----------

No item of the sign-off command or of the project's own checks is open, and
``signoff/pending`` is empty. These limits remain, each stated where it
belongs:

- Power, IR drop and every path through an SRAM are estimates, since the
  SRAMs have only a typical Liberty view and 3 mW is assumed for each
  (integration notes, Known limits).
- Two mutants of the block's draw change no output in functional operation
  and survive (``runs/top-mutant-survivors.rst``).
- A reset of one clock's domain clears the other domain's ready synchronizer
  at once, and the other domain's accept logic can sample that fall as it
  changes (design review, row V1). The fix needs an RTL change and is left
  to the next revision.
- The assertion's two-period bound rests on an argument, with no bench
  assertion (design review, row V4).
- The block's views match flat timing at the specification's port driver and
  load, to which their tables were fitted; for paths that stay in the top
  the flat comparison is a second session on the same netlist
  (``runs/top-block-views.rst``).
- The coupling from the reserved tracks was timed with one Miller factor for
  a whole path, without glitch noise and without the tiles' interior.

Release 1.0
-----------

Release 1.0 is commit ``7156335``, built the same way: T15 (tile) and S8
(block) gave SIGNOFF PASS with the release bars, the own checks O3 passed
208 of 208 items and ``make handoff`` 56 checks. It held the same RTL. Its
block views were compared with flat timing without a bar, and were off by up
to 342.6 ps at the reset pins and 15.3 ps on ``reg_wdata``'s hold. Its
resets had no window at the pin, and its top routed signals on M7 beside the
reserved tracks, which that release had not analysed. It rebuilds from its
commit with the same command.
