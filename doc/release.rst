Yushan-DDS releases
===================

Release 1.2 is commit ``4adf0e3``. It is release 1.1's routed
layout with the reset crossings changed by a functional ECO and spare cells
added at both levels. Release 1.1 (``53c7efb``) rebuilds bit for bit from
the same commit, since the change is a patch in ``eco/`` on a copy of the RTL
and bench and a set of scripted stages on the routed 1.1 databases.

Changes since 1.1
-----------------

- Each ready synchronizer has three stages, and the other domain's reset
  clears only the first, so a reset of one domain no longer reaches the
  other domain's logic unsynchronized (design review, row V1).
- ``dac_valid``, ``dac_sample``, ``reg_ack`` and ``reg_rdata`` come straight
  from registers and change only on their own clock's edges, also when a
  reset is asserted (row V2). The interface specification gives the edges
  at which they fall (Outputs during a reset), and the integration notes say
  what that asks of the chip's clocks.
- The register port's reset comes from two register stages after its
  synchronizer, as the core's does. The reset-domain check proves that every
  register that a reset's assertion reaches is a synchronizer stage, which
  covers the assertion's bound (row V4).
- Spare cells at both levels: 199 in 8 clusters in the tile and 171 in 9
  clusters at the top, within 30 um of every site (plan, Spare cells).
- New own checks: ``check-reset-domains``, ``check-reset-bench``,
  ``check-spares``, the resets' arrival in flat timing, and a bench run
  (``reset_phases``) of every reset at every phase of both clocks.
- The reset constraints' comments give the reasons that hold (rows V3, V4);
  the windows and bounds of 1.1 are unchanged.
- ``make signoff`` runs each step with three jobs, so that the own timer
  sessions run side by side, and the release record is that command's own
  run (103 minutes).
- CI builds the ECO stages as the release does and runs the new checks; a
  dry run of ``4adf0e3`` in a fresh clone with an empty HOME passed in 27
  minutes, beside the release's hand-off.

ECO
---

The ECO stages start from release 1.1's routed databases, rebuilt by make
from the committed files and checked against the checksums of the 1.1
release build (``eco/start.sha256``). Every placed cell of 1.1 stays locked.
At the top, the patch of the resynthesized netlist changed 149 register
inputs and outputs: 348 cells added, 380 removed, four new registers, the
two new reset registers spliced into the ``reg_clk`` scan chain. The hold
repair added 42 delay buffers. The sign-off's ``frozen`` check of S14 gives,
against the 1.1 DEF:

==============  ======  ======  ===============================================
Figure          Top     Tile    Note
==============  ======  ======  ===============================================
cells added     570     207     top: the change's 348, 42 hold buffers, 171
                                spares, 9 tie-low cells; tile: 199 spares, 8
                                tie-low cells (tie-high cells have no net)
cells removed   380     0       each named in ``eco/yushan_dds.frozen.toml``
cells resized   0       0
cells moved     0       0
nets rerouted   1,406   29      the change's nets, ties, and what the router
                                moved
==============  ======  ======  ===============================================

The worst slack of the block is unchanged at the bars that bind: setup
+36.0 ps at SS and hold +9.1 ps at FF in both modes, before (S11) and after
(S14). ``runs/top-functional-eco.rst`` has the table by mode and corner and
the runs that failed on the way (S12, S13, T18).

Runs
----

The release was built from an empty build folder in a clean checkout of
``4adf0e3`` with ``make signoff SIGNOFF_FLAGS=--release``, which
rebuilds release 1.1, runs the ECO stages, runs the sign-off command whole
with the release bars on the tile and then on the block, and then every one
of the project's own checks, three at a time. ``make handoff`` followed in
the same checkout. The rebuilt 1.1 DEFs matched ``eco/start.sha256``, and the
ECO layouts are byte for byte those of the working build that S13 and the
logic runs of ``runs/top-functional-eco.rst`` read.

=====  ========================================  ==============================================
Run    What                                      Result
=====  ========================================  ==============================================
T20    tile, whole sign-off, ``--release``       SIGNOFF PASS, 29 checks, ``frozen`` and
                                                 ``record`` among them
S14    block, whole sign-off, ``--release``      SIGNOFF PASS, 31 checks, ``frozen``, ``equiv``
                                                 and ``record`` (figures of S13) among them
O5     own checks on the layouts of T20 and S14  276 items passed, 0 failed: flat timing,
                                                 reset arrival, clocks, tile and block views,
                                                 SLVT, scan shift, four-state run, chain
                                                 latency, queue bench, M7, IR sum, reset
                                                 domains (and their failure on 1.1), spare
                                                 cells, the 1.2 bench on 1.1's RTL,
                                                 equivalence
--     ``make handoff``                          87 checks passed (tile 26, block 30, block
                                                 views 31), MANIFEST at ``4adf0e3`` with a clean
                                                 work tree; the block views have 9 items fewer
                                                 than in 1.1, since no input reaches an output
=====  ========================================  ==============================================

The verdict lines of T20 and S14 are in
``runs/excerpts/yushan_tile_release_1_2.txt`` and
``runs/excerpts/yushan_dds_release_1_2.txt``.

The block's views now have no arc from an input to an output: in 1.1 the
resets reached ``dac_valid`` and ``reg_ack`` through gates, and in 1.2 every
output comes from a register. Their worst difference from flat timing is
1.0 ps (hold of ``scan_in`` in the shift mode), and 0.2 ps in
the functional mode (O5). In O5 the tiles' views were compared with flat
timing in the form that 1.1 wrote them, because the own-check rule still
named the 1.1 folder: the 1.2 views, written from the tile with its spares,
differ from those by at most 0.021 ps in any table value and in the area.
The worst difference was 6.9 ps (clock to output at SS). The rule names the
1.2 views from ``314e9ca`` on, and the check run again in the release
checkout with the 1.2 views (O6) gave the same: 24 items passed, 6.9 ps
worst, setup and hold within 2.2 ps.

Open items
----------

No item of the sign-off command or of the project's own checks is open, and
``signoff/pending`` is empty. These limits remain, each stated where it
belongs:

- Power, IR drop and every path through an SRAM are estimates, since the
  SRAMs have only a typical Liberty view and 3 mW is assumed for each
  (integration notes, Known limits).
- The interface specification counts one edge beyond the RTL's for a
  reset's assertion, which rests on the arrival that flat timing measures
  (344.9 ps for ``core_rst_n`` and 125.3 ps for ``reg_rst_n`` at SS, O5); the constraints bound it more loosely, by two
  periods, as in 1.1 (design review, row W1). The bench runs without delays.
- A ``SEG_PUSH`` or ``GAIN_WRITE`` that the register port sends again after a
  core reset pushes or writes the cleared staging registers (row W8). The
  specification says so; keeping them needs an RTL change.
- The ECO patch compares cones by their leaves and by random values of the
  leaves, which is not a proof; sign-off's ``equiv`` and ``rtl`` and
  ``make eq-top`` prove the result.
- ``equiv`` compares the layout with release 1.1's synthesized netlist
  patched the same way, because against the full resynthesis one multiplier
  register stayed undecided (S13).
- Two mutants of the block's draw change no output in functional operation
  and survive (``runs/top-mutant-survivors.rst``); S14's draw left the same
  kind.
- The block's views match flat timing at the specification's port driver and
  load, to which their tables were fitted (``runs/top-block-views.rst``).
- The coupling from the reserved M7 tracks was analysed on the 1.1 layout
  (``make check-coupling``, C2) and not run again on 1.2. The ECO rerouted
  1,406 of the top's nets, all on M2 to M6, and ``make check-m7`` finds no
  shape of 1.2 on a reserved track (O5).
- The tile's mutant draw in T20 left seven survivors, within the bars (all
  modules and control logic), in the lane's tone logic and a clock gate's
  scan enable. The draw of 1.1 was not kept, so whether any is new is not
  known, and none has been given a better test yet.

Release 1.1
-----------

Release 1.1 is commit ``53c7efb``. It holds the full-size slice, 120 tones in
twelve tiles of five lanes and a top level with three SRAMs, routed to GDS at
both levels, and the hand-off views of each level. The RTL is that of
release 1.0. Later commits add the coupling check (``make check-coupling``,
its scripts and tests), which reads the routed layout, and change documents
and records; none changes what the release builds.

Changes in 1.1 since 1.0
^^^^^^^^^^^^^^^^^^^^^^^^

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

Runs of 1.1
^^^^^^^^^^^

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

Block views against flat timing of 1.1
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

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

Hand-off of 1.1
^^^^^^^^^^^^^^^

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

Open items of 1.1
^^^^^^^^^^^^^^^^^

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
