Yushan-DDS releases
===================

Release 1.6 is commit ``3c7f200``. Staging busy (STATUS bit 11) now rises
in the cycle in which the take of a segment lowers the queue level, so that
STATUS shows every segment from its push to its APPLY and the sync rule of
the interface specification holds (design review, row Z16). Both grades
share the change, which was made on their routed 1.5.1 tops by a functional
ECO of three gates; both are signed off from clean checkouts.

Release 1.6
-----------

Changes since 1.5.1
^^^^^^^^^^^^^^^^^^^

- The staging-busy register takes ``set_valid`` and the take besides the
  group marks. The interface specification gives the cycle of its rise, and
  names the take of a segment that is not dropped (rows Z16 and Z17).
- ``make status`` puts the change on each grade's released top: three
  gates in front of the staging-busy register in place of its inverter,
  with every other cell of 1.5.1 in its place (the plan, Release 1.6 by
  functional ECO; ``runs/status-eco.rst``). The tiles are those of 1.5.1.
  ``eco/to_release_1_5_1.patch`` takes ``rtl/`` back to release 1.5.1, from
  which the G16 top of 1.5.1 is rebuilt, and the two older patches now
  start from that copy.
- Each grade's block configuration signs off the ECO's layout against the
  resynthesis of ``rtl/``, with ``[frozen]`` against the 1.5.1 DEF.
- ``make check-status-take`` runs the new bench case ``status_take``, which
  reads STATUS around the takes of 110 segments at every core cycle of the
  read's reach, on ``rtl/`` and on release 1.5.1's RTL at both grades'
  periods; on 1.5.1's RTL three reads show no segment and the run fails. It
  runs in CI and in the own checks. The case stands outside the sign-off
  bench, whose list already holds the twelve runs that the sign-off command
  takes.
- The interface specification and the integration notes close nine
  sentences that left the ports open and one that contradicted the reset
  rule: the first sync after a core reset, the sync's latency by edges, a
  sync's effect on an APPLY and on busy, the cycle of the active bit, the
  refresh's bound of 256 samples, unlisted register bits, the acknowledge
  bound by edges, a stopped ``reg_clk``, and ``core_clk`` in a core reset.

Runs
^^^^

From two clean checkouts of ``3c7f200`` with empty build folders, run side
by side on one machine:

- ``make signoff SIGNOFF_FLAGS=--release``: the tile T30, the block S31 and
  the own checks O11, in 100 minutes (exit 0).
- ``make signoff-g16 SIGNOFF_FLAGS=--release``: the grade's tile GT7, block
  GS7 and own checks GO5, in 102 minutes (exit 0).
- ``make handoff`` and ``make handoff-g16`` in the same checkouts.

Results:

- T30, S31, GT7 and GS7: ``SIGNOFF PASS`` with 29, 31, 29 and 31 checks,
  ``record`` within 2% of every figure. S31's and GS7's ``[frozen]`` holds
  placement, pins, pin order, outline, ports and the clock tree against the
  1.5.1 DEFs: 4 cells added and 1 removed at 1.5 GHz, 3 and 1 in G16, none
  moved or resized, 160 and 8 nets rerouted. ``equiv`` and ``rtl`` pass at
  both. Every check ran; ``antenna``, ``rebuilt`` and ``faults`` do not
  apply, and the tiles have no ``macros`` or ``levels``.
- The tiles' DEFs equal release 1.5.1's byte for byte (``8d614e85`` and
  ``5821880c``). The tops' DEFs are ``41d80a7e`` (1.5 GHz) and ``a3a5d9e9``
  (G16), the same as the working build's.
- Every figure of the README's table equals release 1.5.1's: setup +18.8
  and +38.1 ps, hold +8.0 and +9.1 ps at 1.5 GHz; +17.2 and +14.4 ps, +7.0
  and +9.4 ps in G16; the block's power 244.2 mW (S31) and 266.3 mW (GS7).
- Bench, coverage, mutants and gate-level runs pass at all four
  configurations. The draws catch 29 of 30 and 17 of 20 in the tile and 28
  of 30 and 20 of 20 in the block at both grades, with the survivors of
  release 1.5.1.
- O11: 390 own-check items passed, 0 failed, the 386 of O10 with their
  figures and the four of ``make check-status-take``. GO5: 364 passed, 0
  failed. Flat timing of both levels, with the figures of O10 and GO3
  where they differ:

  ===================================  ===================  ===================
  Figure                               1.5 GHz (O11)        G16 (GO5)
  ===================================  ===================  ===================
  chain pairs, setup SS / hold FF      +208.5 / +97.4 ps    +170.1 / +94.5 ps
  row turn, setup SS / hold FF         +73.6 / +162.6 ps    +60.4 / +159.8 ps
  staging registers, setup / hold      +169.1 / +46.1 ps    +128.3 (+128.9) /
                                                            +20.3 ps
  reset reach, core_rst_n / reg_rst_n  345.0 / 125.3 ps     343.7 / 206.1 ps
  M7 coupling, largest setup loss      15.1 ps in func,     15.0 ps
                                       16.7 (15.6) ps in
                                       shift
  M7 coupling, largest hold loss       0.9 ps               1.0 ps
  ===================================  ===================  ===================
- ``make handoff`` and ``make handoff-g16`` passed 87 checks each (tile
  26, block 30, block views 31), in 19 minutes each, each MANIFEST at
  ``3c7f200`` with a clean work tree. The block's views match flat timing
  within 0.0 ps at the block's ports at both grades.

A CI dry run of ``3f815b3`` (the records of this release on ``3c7f200``) in a
fresh clone with an empty HOME, alone on the machine after the release
builds, passed (exit 0) in 24 minutes (1,414 s).

Open items
^^^^^^^^^^

``signoff/pending`` holds one row, ``power_target`` (release 1.4). The
open items, each with the run that gives its figure:

- ``status_take`` runs in the own checks and CI, not in the sign-off bench,
  so the sign-off command's coverage and mutant draws do not see it. Its
  sweep covers the rise of staging busy at a take, alone and beside the last
  APPLY. It does not cover the fall at a group's APPLY, late, dropped or
  grouped takes, and outside the check's probe its reach rests on the
  read's latency being the same for every read.
- Staging busy falls in the second cycle after the sequencer builds the
  last APPLY, one cycle before the beat enters the chain; the specification
  gives no cycle for the fall (row Z18).
- The ECO's edit script relies on the layouts' structure around the
  staging-busy and ``set_valid`` registers; sign-off's equivalence checks
  prove the result (row Z19).
- The bench's review found six dependences on the core period that this
  release does not fix, since the other cases and the rest of the bench stay
  as they are (design review, rows Z10 to Z15): the bench runs G16 at
  626 ps, because it keeps time to 1 ps; ``queue_race`` reaches all its
  leads at 625 ps only through the clocks' drift, and fails loudly when the
  clocks lock 8 to 1 (BV2); ``reset_sweep``'s staging points cluster in
  phase at 625 ps; ``late`` has no candidate sample to spare for the longest
  acknowledge at 625 ps; ``reset_sweep``'s sweeps have no reach check; and
  the bench releases ``core_rst_n`` 0.5 ps past G16's window, which only a
  timed run would see.
- The monitor's window for ``reg_ack`` in a register reset is checked on a
  bad input outside the window (``make check-ack-hold``), not on one at its
  edge, such as an acknowledge of two cycles from before the reset seen at
  the reset's first edge.
- G16's top is repaired by its flow against the router's extraction, which
  reads it about 25 ps more optimistic than sign-off; sign-off's +14.4 ps is
  the figure (GS5, row Z1).
- The block's power is 244.2 mW (S23), above the 222.6 mW aimed at (10%
  below release 1.3). Three attempts were made: the threshold swaps in the
  release, the tile re-implemented with fewer SLVT cells (no gain, A2), and
  the SRAMs' clocks gated in the RTL (5.5 mW on a re-implemented top, A3),
  which together would give about 238.7 mW. The tiles are 87% of the block,
  and their registers and clock tree, 56% of the tile, run in every cycle of
  the workload; threshold swaps can give at most 3.7% of the tile (R1).
  ``signoff/pending`` lists it (``runs/power-recovery.rst``).
- The recovery spent slack below each level's worst path: the staging
  registers keep +169.1 ps of setup against +214.0 ps in 1.3 (O8, O7). It
  chose its swaps by its own timing sessions, which read the tile's worst
  setup within 0.1 ps of sign-off and the top's 3.5 ps lower, and it did
  not check the setup through a swapped cell's drivers, whose loads only
  fall (design review, row Y2).
- Power, IR drop and every path through an SRAM are estimates: the SRAMs
  have only a typical Liberty view, and 3 mW is assumed for each (S18, O7).
- The reset's assertion is bounded by the constraints at two periods, as in
  release 1.1; the specification's edge counts rest on the arrival that flat
  timing measures (O7), and the bench runs without delays (row W1).
- The block's views match flat timing at the specification's port driver
  and load, to which their tables were fitted (O7, ``make handoff``;
  ``runs/top-block-views.rst``).
- ``rtl`` rests 30 of 13,997 compare points, the table's multiplier
  products, on random cycles (S18); ``equiv`` and ``make eq-top`` prove them.
- The four tile survivors are proved on a copy of the tone module, under
  assumptions about the top's beats that are argued from the top's RTL and
  seen in simulation, not proved on the top (O7). The closed-gate shift
  covers the tile, not the top.
- The metal-only ECO holds M7 to M9. The router moved wires of 46 nets on
  M1 to M6, M5 and M6 among them (S18).
- The bench does not report whether the register port sent a push again
  after a core reset or carried it out before it: ``reset_sweep`` and
  ``far_start`` check the queue, the staging registers and every sample
  after the reset against the model, which covers both outcomes, but not
  which one the RTL took.
- The coupling analysis times a whole path with one Miller factor, without
  glitch noise and without the tiles' interior (O7).
- Two mutants of the block's draw survive: each changes no output in
  functional operation, and no test answers them (S18,
  ``runs/top-mutant-survivors.rst``).
- The own scan check's simulator build died with a compiler bus error in an
  earlier release build of 1.3. Such a build is now made again with one job;
  in O7 every build succeeded at its first try, so the retry has not been
  seen to work on a real fault (``doc/release.rst``).

Release 1.5.1
-------------

Changes since 1.5
^^^^^^^^^^^^^^^^^

- The case generator takes the count of ``reset_phases`` offsets from the
  register access at both grades' core clocks: one ``reg_clk`` cycle past
  the 8-cycle read before the first sweep, never fewer than 72. Each sweep
  has 84 offsets at the same step of seven eighths of a core period, and
  ends at 48.4 ns at 1.5 GHz and 45.5 ns at 625 ps (design review, row Z8).
  Every other case is written byte for byte as before.
- The monitor's check of an acknowledge of two cycles skips the two values
  of ``reg_ack`` that edges 1 and 2 of a register reset give, where the
  interface specification lets it take any value (row Z9).
- Both fixes are shown failing on a bad input: ``make check-phase-sweep``
  (the 72-offset case at 625 ps fails the sweep's reach) and ``make
  check-ack-hold`` (a register port that holds each acknowledge for two
  cycles is caught). Both run in CI and in the own checks.
- ``signoff/pending`` drops every row of G16; the row ``power_target`` stays.
- A review of the whole bench and case generator for constants tied to one
  core period found six more items (rows Z10 to Z15). None changes a
  verdict, and none is fixed here, since the other cases and the rest of the
  bench stay as they are (``runs/bench-grades.rst``). ``make
  bench-exact-period`` runs two of them on a copy of the bench that keeps
  time to 100 fs.
- CI runs G16's bench at 625 ps on the top's configuration.
- The README is short again; the history of releases 1.1 to 1.5 and their
  closed items are here, and ``doc/build.rst`` lists every make target.

Runs
^^^^

From two clean checkouts of ``767bce5`` with empty build folders, run side
by side on one machine:

- ``make signoff SIGNOFF_FLAGS=--release``: the tile T29, the block S25 and
  the own checks O10, in 118 minutes (exit 0).
- ``make signoff-g16 SIGNOFF_FLAGS=--release``: the grade's tile GT5, block
  GS5 and own checks GO3, in 119 minutes (exit 0).
- ``make handoff`` and ``make handoff-g16`` in the same checkouts.

Results:

- T29 and S25: ``SIGNOFF PASS`` with 29 and 31 checks, ``[frozen]`` against
  release 1.3 and ``record`` within 2% of every figure. GT5 and GS5:
  ``SIGNOFF PASS`` with 29 and 31 checks, ``[frozen]`` against release 1.4's
  DEFs, ``record`` within 2%, and ``levels`` on GT5's verdict. Every check
  ran; ``antenna``, ``rebuilt`` and ``faults`` do not apply, and the tiles
  have no ``macros`` or ``levels``.
- The routed DEFs equal those of release 1.5 byte for byte: tile
  ``8d614e85`` and top ``fe7f14b1`` at 1.5 GHz, tile ``5821880c`` and top
  ``bf93c8e4`` in G16.
- Bench, coverage, mutants and gate-level runs pass at all four
  configurations. The draws catch 29 of 30 and 17 of 20 in the tile and 28
  of 30 and 20 of 20 in the block at both grades, with the same survivors
  as releases 1.3 to 1.5; coverage is 100% of the tile's lines and branches and
  99.1% and 97.7% of the block's; the gate-level runs pass from all four
  start states of both netlists.
- O10: 386 own-check items passed, 0 failed, the 384 of O9 with their
  figures and the two bench checks of this release. GO3: 364 passed, 0
  failed, with GO2's figures. Flat timing of both levels:

  ===================================  ==================  ==================
  Figure                               1.5 GHz (O10)       G16 (GO3)
  ===================================  ==================  ==================
  chain pairs, setup SS / hold FF      +208.5 / +97.4 ps   +170.1 / +94.5 ps
  row turn, setup SS / hold FF         +73.6 / +162.6 ps   +60.4 / +159.8 ps
  staging registers, setup / hold      +169.1 / +46.1 ps   +128.9 / +20.3 ps
  reset reach, core_rst_n / reg_rst_n  345.0 / 125.3 ps    343.7 / 206.1 ps
  M7 coupling, largest setup loss      15.6 ps             15.0 ps
  M7 coupling, largest hold loss       0.9 ps              1.0 ps
  ===================================  ==================  ==================
- ``make signoff-g16 SIGNOFF_FLAGS=--release`` was then run in the first
  checkout too, after its ``make signoff`` and ``make handoff``: GT6 and GS6
  gave ``SIGNOFF PASS`` on the same DEFs and GO4 passed 364 own-check items,
  in 103 minutes, so both grades are signed off from one checkout. Its
  ``make handoff-g16`` then passed the same 87 checks in 21 minutes, with a
  clean MANIFEST at ``767bce5``.
- ``make handoff`` and ``make handoff-g16`` passed 87 checks each (tile
  26, block 30, block views 31), in 21 and 22 minutes, each MANIFEST at
  ``767bce5`` with a clean work tree. ``make check-floorplan`` in the same
  checkouts passed 27 items at each grade (utilization in the README).

A CI dry run of ``767bce5`` in a fresh clone with an empty HOME, alone on
the machine after the release builds, passed (exit 0) in 25 minutes (1,517
s), of which the model and script tests took 3 minutes.

CI leaves to the release build, since they would take it past its 30
minutes: the sign-off command beyond its lock, design, bench, coverage and
mutant checks at 1.5 GHz and beyond the bench at 625 ps, and the own checks
that read the sign-off runs' parasitics or reports (flat timing, clocks,
views, SLVT, IR sum, M7 coupling), the four-state and chain-latency runs of
the routed netlists, and G16's coverage, mutant draws and gate-level runs.

Release 1.5
-----------

Changes since 1.4
^^^^^^^^^^^^^^^^^

- ``make GRADE=g16`` builds the grade in folders and with constraints and
  sign-off configurations of its own (``yushan_tile_g16``,
  ``yushan_dds_g16``, ``constraints/*_g16_*.sdc``); ``make signoff-g16`` and
  ``make handoff-g16`` are its release steps. The grade keeps release 1.4's
  tile die and top column, gets release 1.2's spare cells after global
  route, and its tile grid has one more M5 pair at each side of the core.
  Each grade configuration's ``[frozen]`` section holds pins, pin order,
  outline and ports against release 1.4's DEF of its level.
- ``make timing-breakdown`` times release 1.4's routed levels at 625 ps
  (G0). CI builds the grade's layouts through detailed routing with its
  early sign-off, floorplan, routing and equivalence checks.
- The floorplan check takes the third stage of the ready synchronizers off
  the scan flip-flops, as the other synchronizer stages. The grade's top is
  the first layout of release 1.2's RTL, which added that stage.
- The interface specification and the integration notes give both grades.

Runs
^^^^

From clean checkouts of ``d36e740`` with empty build folders, run side by
side on one machine:

- ``make signoff SIGNOFF_FLAGS=--release``: the tile T28 and the block S24,
  and the own checks O9.
- ``make signoff-g16 SIGNOFF_FLAGS=--release``: the grade's tile GT4, block
  GS4 and own checks GO2.
- ``make handoff`` and ``make handoff-g16`` in the same checkouts.

Results:

- T28: the 1.5 GHz tile, ``SIGNOFF PASS``, 29 checks; S24: the 1.5 GHz
  block, ``SIGNOFF PASS``, 31 checks, both with their ``[frozen]`` sections
  against release 1.3. The routed DEFs equal release 1.4's byte for byte
  (tile ``8d614e85``, top ``fe7f14b1``). O9: 384 own-check items passed, 0
  failed, with the figures of O8. The build took 137 minutes beside the
  grade's.
- GT4: the grade's tile, 25 checks passed; bench, coverage, mutants and
  gate-level failed, each only on items that ``signoff/pending`` lists,
  which the release bars fail (``SIGNOFF OPEN`` without them, as GT3). GS4:
  the grade's block, 26 checks passed; the same four failed on listed items,
  and ``levels`` on the tile's verdict. ``frozen`` passed at both levels
  against release 1.4's DEFs, and ``record`` within 2% of every figure. The
  routed DEFs equal those of GT2 and GS3 (tile ``5821880c``, top
  ``bf93c8e4``). GO2: 364 own-check items passed, 0 failed. The build took
  127 minutes, and ``make signoff-g16`` exited 2 on the two sign-off steps.
- ``make handoff`` passed 87 checks (tile 26, block 30, block views 31) in
  24 minutes, and ``make handoff-g16`` the same 87 on the grade's views in
  24 minutes, each MANIFEST at ``d36e740`` with a clean work tree. The
  grade's MANIFEST was written again after two excerpt files, written into
  that checkout by ``make excerpts``, had been taken out of it.

A CI dry run of ``d36e740`` in a fresh clone with an empty HOME passed
(exit 0). It ran at the lowest priority beside both release builds and took
60 minutes, of which the grade's layouts and checks took 5; release 1.4's
dry run took 23 minutes alone.

Power of G16
^^^^^^^^^^^^

Sign-off power on the workload run (TT), beside release 1.4 (T27, S23):

==========================  =========  =========  ==========  ==========
Figure (mW)                 Tile 1.4   Tile G16   Block 1.4   Block G16
==========================  =========  =========  ==========  ==========
total                       17.659     19.388     244.2       266.3
internal                    10.851     11.889     20.648      --
switching                   6.765      7.446      2.212       --
leakage                     0.043      0.053      0.409       --
registers                   7.750      8.224      3.211       --
other logic                 7.528      8.632      1.366       --
clock tree                  2.382      2.532      2.114       --
==========================  =========  =========  ==========  ==========

G16 has no power target. The workload is the same number of cycles at a
shorter period, so power rises about as the frequency (6.7%), and the tile's
by 9.8% with its larger and faster cells. IR drop passes with it: tile
0.53%, top 1.18%, sum 1.71% on VDD.

Open in G16
^^^^^^^^^^^

- ``reset_phases`` of the locked bench: its 72 offsets of seven eighths of a
  core period end at 38.9 ns at 625 ps, before a register access of 8
  ``reg_clk`` cycles (40 ns in both grades), which the case's own check
  wants them to cover. The outcomes at every offset are correct. It fails
  the bench, coverage, mutant and gate-level runs of both levels (design
  review, row Z8).
- One random start state of the top's synthesized netlist powers up with
  ``reg_ack`` high through the first edge of the register reset, which the
  bench's monitor reads as a two-cycle acknowledge; the interface
  specification lets ``reg_ack`` change at edges 1 and 2 of a reset (row
  Z9).
- Both are in ``signoff/pending``, so the grade's runs end ``SIGNOFF OPEN``,
  its release bars fail on them, and its mutant draws do not run. The RTL is
  the 1.5 GHz grade's, whose draws judge it.
- The open items of release 1.4 stand as they are (Release 1.4, below).

Closed in 1.5
^^^^^^^^^^^^^

- Release 1.4's routed levels were timed at 625 ps and their failing ends
  broken down by unit, register group, depth, wire and threshold
  (``runs/g16-breakdown.rst``, G0); the grade's plan was reviewed (design
  review, rows Z1 to Z9).
- Grade G16 is laid out anew at 625 ps from committed files at both levels,
  with release 1.4's outline, pins, pin order and ports (``frozen``), spare
  cells as in release 1.2, and the tile's grid strengthened at its sides
  for the higher current. Every timing, clock, floorplan, view, IR and
  coupling target of the specification holds at 625 ps (table above), and
  ``make handoff-g16`` writes and checks its views.
- The 1.5 GHz grade builds bit for bit from the same commit and signs off
  as release 1.4 did (T28, S24, O9).

Release 1.4
-----------

Release 1.4 is commit ``5e38539``. It is release 1.3's routed layout at both
levels with cells swapped to a higher threshold where the slack allows: no
cell is added, removed or moved, no wire changes, and the function, outline,
pins and clock tree are those of release 1.3. Releases 1.3, 1.2 and 1.1
rebuild bit for bit from the same commit, and each start of an ECO stage is
checked against ``eco/start.sha256``.

Changes since 1.3
^^^^^^^^^^^^^^^^^

- A power recovery stage at each level (``flow/power.mk``,
  ``flow/common/power_recovery.tcl``) starts from release 1.3's routed
  database and swaps 3,783 of the tile's cells and 2,112 of the top's to a
  higher threshold, where the setup slack through the cell stays at or above
  28 ps (tile) or 45 ps (top) at SS and the hold slack through it and its
  drivers at or above the level's worst at FF (plan, Power recovery). The
  registers, the clock tree, the spare, tie and lock-up cells and every cell
  on a port's path keep their cells. ``[frozen]`` holds both levels against
  the 1.3 DEFs: logic, placement, pins, pin order, outline, ports, clock tree
  and every routing layer with its vias.
- The tile's views are written again from the recovered tile.
  ``make check-routing``, the checks, the hand-off and the pictures read the
  recovered layouts.
- ``make power-breakdown`` gives a level's sign-off power by class, unit,
  threshold, drive strength and clock gate, with leakage at FF and SS and
  the endpoints' slack by unit, and ``make power-bound`` what threshold swaps
  or downsizing could give on the routed tile with timing ignored.
- The 10% power target is not met: 244.2 mW against 222.6 mW. It stands in
  ``signoff/pending`` (key ``power_target``), with three attempts in
  ``runs/power-recovery.rst``.
- CI builds the recovery stage as the release does, holds both recovered
  layouts to ``signoff/pending`` (``check-routing --release``) and proves
  them equal to ``rtl/`` (``make eq-tile``, ``make eq-top``).

Power
^^^^^

Sign-off power on the workload run (TT, the window in which every tone
runs, the signed-off period), before (T23, S18) and after (T27, S23):

==========================  =========  =========  ==========  ==========
Figure (mW)                 Tile 1.3   Tile 1.4   Block 1.3   Block 1.4
==========================  =========  =========  ==========  ==========
total                       17.917     17.659     247.3       244.2
internal                    11.055     10.851     20.674      20.648
switching                   6.810      6.765      2.217       2.212
leakage                     0.053      0.043      0.417       0.409
registers                   7.760      7.750      3.212       3.211
other logic                 7.775      7.528      1.405       1.366
clock tree                  2.382      2.382      2.114       2.114
macros (tiles and SRAMs)    --         --         240.6       237.5
==========================  =========  =========  ==========  ==========

The block's figure counts each tile at its own run's power, and the top's
internal, switching and leakage include the SRAMs' typical views (16.4 mW);
the 3 mW assumed for each SRAM is in the macros' line. The block gains
3.1 mW (1.3%), of which 3.1 mW comes from the twelve tiles and 0.04 mW from
the top's cells. Leakage in the own sessions (``make power-breakdown``)
falls from 0.338 to 0.280 mW at SS in the tile and from 0.611 to 0.563 mW
at the top.

Cells changed, by threshold, and the share of SLVT cells:

=======  ========  =========  =========  ==========  ==========
Level    LVT->RVT  SLVT->LVT  SLVT->RVT  SLVT 1.3    SLVT 1.4
=======  ========  =========  =========  ==========  ==========
tile     2,457     619        707        16.2%       10.4%
top      1,258     222        632        6.8%        2.8%
=======  ========  =========  =========  ==========  ==========

Worst slack in ps, before (T23, S18) and after (T27, S23), with sign-off's
extraction and 5% OCV. No figure is lower than release 1.3's:

=====  ======  ======  ========  ========  =========  =========
Mode   Corner  Check   Tile 1.3  Tile 1.4  Block 1.3  Block 1.4
=====  ======  ======  ========  ========  =========  =========
func   SS      setup   +18.7     +18.8     +36.1      +38.1
func   SS      hold    +22.3     +22.3     +22.7      +22.7
func   FF      setup   +115.3    +115.3    +187.6     +187.6
func   FF      hold    +8.0      +8.0      +9.1       +9.1
shift  SS      setup   +73.2     +73.2     +4599.7    +4599.7
shift  SS      hold    +22.3     +22.3     +22.7      +22.7
shift  FF      setup   +115.3    +115.3    +4786.7    +4786.7
shift  FF      hold    +8.0      +8.0      +9.1       +9.1
=====  ======  ======  ========  ========  =========  =========

Runs
^^^^

The release was built from an empty build folder in a clean checkout with
``make signoff SIGNOFF_FLAGS=--release``, which rebuilds releases 1.1, 1.2
and 1.3, runs the recovery at both levels, runs the sign-off command whole
with the release bars on the tile and then on the block, and then every one
of the project's own checks. The rebuilt 1.1, 1.2 and 1.3 DEFs matched
``eco/start.sha256``, and the 1.4 DEFs were byte for byte those of the
working build (T25, S21)::

    8d614e8571239a0c9f719cfe1899ea1ac6c15488e5dcdce5a07791a4d95000b0  build/yushan_tile_power/final.def
    fe7f14b1d726dc8b7813a2076abed610da69ab0ee1b96ab1a07a5357c206823b  build/yushan_dds_power/final.def

An earlier build of 1.4, in a clean checkout of ``39f2f0b``, gave SIGNOFF
PASS at both levels with the same figures and the same DEFs (T26, S22), and
every own check that ran passed; the checks of the tile's and block's views
against flat timing then stopped on an empty folder name, because make read
the own checks' rules before the recovery's, which names the released tile.
``5e38539`` reads the recovery's rules first and changes nothing else.

=====  ========================================  ==============================================
Run    What                                      Result
=====  ========================================  ==============================================
T27    tile, whole sign-off, ``--release``       SIGNOFF PASS, 29 checks, ``frozen`` (against
                                                 1.3) and ``record`` among them
S23    block, whole sign-off, ``--release``      SIGNOFF PASS, 31 checks, ``frozen`` (against
                                                 1.3), ``equiv`` and ``record`` among them
O8     own checks on the layouts of T27 and S23  384 items passed, 0 failed: flat timing
                                                 (setup +18.8 ps, hold +8.0 ps; chain pairs
                                                 +208.5 / +97.4 ps, row turn +73.6 / +162.6 ps;
                                                 staging registers +169.1 / +46.1 ps), reset
                                                 arrival, clocks, tile views within 6.9 ps,
                                                 block views, SLVT (tile 10.4%, top 2.8%, block
                                                 9.8%), scan shift and the closed-gate shift,
                                                 four-state run, chain latency, queue bench,
                                                 M7, IR sum 1.92% (VDD), reset domains, spare
                                                 cells, the staging, far-start and reset
                                                 benches, the tone survivors' proofs,
                                                 equivalence, M7 coupling (at most 15.1 ps of
                                                 setup lost)
--     ``make handoff``                          87 checks passed (tile 26, block 30, block views
                                                 31), MANIFEST at ``5e38539`` with a clean work
                                                 tree
=====  ========================================  ==============================================

``make signoff`` took 111 minutes and ``make handoff`` 21. The
verdict lines of T27 and S23 are in
``runs/excerpts/yushan_tile_release_1_4.txt`` and
``runs/excerpts/yushan_dds_release_1_4.txt``.

CI builds what the release builds up to the sign-off command: ``make ci``
rebuilds releases 1.1 to 1.3, checks each against ``eco/start.sha256``, runs
the recovery at both levels, holds the recovered layouts to
``signoff/pending`` (``check-routing --release``), proves both equal to
``rtl/`` (``make eq-tile``, ``make eq-top``) and runs every check of release
1.3's CI. A dry run of ``5e38539`` in a fresh clone with an empty HOME
passed in 23 minutes, beside the release's sign-off, and one of ``39f2f0b``
in 24 minutes. CI leaves to the
release, as for 1.3, the sign-off command beyond its function checks
(``frozen`` and ``power`` among them: power needs the whole workload's
gate-level activity and the tile's own run) and the own checks that read
the sign-off runs' parasitics or reports (flat timing, clocks, views, SLVT,
IR sum, M7 coupling).

Open items
^^^^^^^^^^

``signoff/pending`` holds one row, ``power_target``: the block's power is
244.2 mW against the 222.6 mW aimed at. The three attempts and what limits
them are in ``runs/power-recovery.rst``:

- Threshold swaps on the routed layouts (in the release): 247.3 to 244.2 mW.
- The tile re-implemented from the same RTL with SLVT cells priced five
  times higher (A2): 17.923 mW against 17.917, no gain.
- The SRAMs' clocks gated by their enables in the RTL, on a re-implemented
  top (A3): 5.5 mW less than the same top without the gates, not signed off
  beyond its power.

The stage's choice rests on its own timing sessions, which read the tile's
worst setup within 0.1 ps of sign-off and the top's 3.5 ps lower; sign-off
and the own checks judge the result. The open items of release 1.5.1 list
what else remains open, each with its run.

Closed in 1.4
^^^^^^^^^^^^^

- Where the power goes is written down for both levels of release 1.3, by
  class, unit, threshold, drive strength and clock gate, with leakage at FF
  and SS and the slack that each unit could spend (``runs/power-breakdown.rst``,
  P1), and the plan's recovery was reviewed (design review, rows Y1 to Y5).
- A scripted stage on release 1.3's routed databases swaps cells to a higher
  threshold at both levels: the tile's power falls from 17.917 to 17.659 mW
  (T27) and the block's from 247.3 to 244.2 mW (S23), leakage by 18% in the
  tile. No cell moved and no wire changed (``frozen`` of T27 and S23), and no
  setup or hold slack of either mode at SS, TT or FF is lower than release
  1.3's, nor the flat timing across the levels (O8).
- Row X1's bench run (``far_start``) is now named in the metal-only ECO's
  record.

Release 1.3
-----------

Release 1.3 is commit ``45fd274``. It is release 1.2's routed layout with
the staging registers kept through a core reset, a change made at the top by
a metal-only ECO: gates and spare tie cells were rewired, and no cell was
added, removed, moved or resized. The tile is that of release 1.2.

Changes in 1.3 since 1.2
^^^^^^^^^^^^^^^^^^^^^^^^

- The staging registers (``SEG_WORD0`` to ``SEG_WORD3``, ``GAIN_INDEX``,
  ``GAIN_WDATA_LO/HI``) have no reset. A ``SEG_PUSH`` or ``GAIN_WRITE`` that
  the register port sends again after a core reset pushes the segment, or
  writes the gain word, that software wrote (design review, row W8, closed).
  The interface specification gives their value after power-up, what a read
  returns then, and how the restarted count reads a resent segment's start
  (rows X1, X5, X7, X8).
- ``rtl/`` and ``tb/`` hold the RTL and bench of release 1.3, the ones that
  the released layout implements. The RTL of 1.2 and 1.1, from which make
  rebuilds their base layouts, is ``rtl/`` with ``eco/to_release_1_2.patch``
  and then ``eco/to_release_1_1.patch`` applied (``build/src``).
- The bench: every program writes the staging registers after power-up, the
  ``reset_sweep`` run pushes and writes the table across 28 resets and reads
  the registers back, and the ``tones`` run drives every tone of a tile
  with segments that catch three of the tile's seven mutant survivors of
  1.2 (``runs/tile-mutant-survivors.rst``).
- New own checks: ``check-staging-bench`` (the bench fails on 1.2's RTL),
  ``check-far-start`` (a resent push far ahead of the restarted count waits
  at the head, row X1; fails on 1.2's RTL),
  ``check-scan-gated`` (scan shift with every clock gate's enable closed),
  ``check-tone-survivors`` (proofs of the other four tile survivors under the
  top's beat rules), the staging registers' worst paths in flat timing, and
  the spares that an ECO took in ``check-spares``. ``make signoff`` now runs
  the M7 coupling check on the released layout.
- Sign-off's ``equiv`` compares the layout with the resynthesis of
  ``rtl/``, which it proves in full (E1).
- ``make excerpts`` keeps the mutants that each level's draw did not catch
  (``runs/excerpts/*_mutants.txt``).
- CI builds the metal-only ECO as the release does (``make ci`` rebuilds
  releases 1.1 and 1.2, checks them against ``eco/start.sha256`` and runs the
  ECO stage), holds the routed 1.3 top to ``signoff/pending``
  (``check-routing --release``), proves it equal to ``rtl/`` (``make
  eq-top``), and runs the new checks above but the coupling check. A dry run of ``45fd274`` in a fresh
  clone with an empty HOME passed in 19 minutes, beside the release's own
  checks.
- CI leaves to the release the sign-off command beyond its function checks
  (the ``frozen`` check of the metal-only ECO among them), and the own checks that read the sign-off runs' parasitics or reports:
  flat timing with the staging registers' paths and the resets' arrival,
  clocks, tile and block views, SLVT, the IR sum and the M7 coupling check.
  The four-state run of the routed netlists and the chain-latency run are
  gate-level simulations that CI does not run either; CI simulates both
  routed levels in the scan shift runs.

Metal-only ECO of 1.3
^^^^^^^^^^^^^^^^^^^^^

The stage starts from release 1.2's routed top as make rebuilds it, finds
the gate inputs that carry the core reset into the 200 staging registers and
their six clock gates, and ties each to its value while the core runs (the
plan, Metal-only ECO; ``runs/top-metal-eco.rst``). The sign-off's
``frozen`` check of S18 gives, against the 1.2 DEF:

==============  ======  =================================================
Figure          Top     Note
==============  ======  =================================================
cells added     0       the rewiring needs no new cell
cells removed   0
cells resized   0
cells moved     0
nets rerouted   46      the rewired nets and the neighbours that the
                        router moved, all on M1 to M6
==============  ======  =================================================

The check also found no change in the base layers (the cells in their
places, fill included), pins, pin order, outline, ports, clock tree, or in
the wires, vias and fill of M7, M8 and M9 and the vias V6 to V8. No cell
needed an exception.

Pins rewired (40) and spares used, from the stage's log:

================================  =====  ===========================================
Gate input                        Pins   Rewired to
================================  =====  ===========================================
AND2 (data masked by the reset)   29     the gate's other input
NOR2                              3      the gate's other input
AO32, A2                          1      A1, in the same AND group
AO21, B (reset ORed into the      7      tie-low nets of top clusters 2 (six clock
clock gates' and GAIN_INDEX's                 gates) and 3 (GAIN_INDEX load)
enables)
================================  =====  ===========================================

Two spare cells are used, both ``TIELOx1_ASAP7_75t_R``: ``spare_tie_c2_lo``
and ``spare_tie_c3_lo``, which keep tying their clusters' spares. No spare
gate is used, so every cluster keeps its whole mix and every site its 30 um
reach (``make check-spares``, O7).

Worst slack of the block in ps, before (S14, release 1.2) and after (S18),
sign-off's extraction with 5% OCV:

=====  ======  ======  ========  ========  ========  ========
Mode   Corner  Check   Before    After     Recovery  Removal
                                           after     after
=====  ======  ======  ========  ========  ========  ========
func   SS      setup   +36.0     +36.1     +66.2     +70.1
func   SS      hold    +22.7     +22.7     --        --
func   FF      setup   +193.2    +192.6    +187.6    +21.7
func   FF      hold    +9.1      +9.1      --        --
shift  SS      setup   +4599.7   +4599.7   +7399.1   +70.1
shift  SS      hold    +22.7     +22.7     --        --
shift  FF      setup   +4786.7   +4786.7   +7501.1   +21.7
shift  FF      hold    +9.1      +9.1      --        --
=====  ======  ======  ========  ========  ========  ========

The worst setup path of the block is the table's multiplier, which the
change does not touch: +36.05 ps in S18, rounded to +36.0 ps in release 1.2's
documents. The tile is release 1.2's, and its run T23 gives its figures
again: setup +18.7 ps at SS and hold +8.0 ps at FF.

The staging registers, from flat timing across both levels (O7), with
sign-off's parasitics: worst setup slack +214.0 ps at SS and hold
+46.1 ps at FF, in both modes, over the 200 D pins and six clock-gate
enables. The stage's own extraction gave, before and after the rewiring,
setup +295.8 and +292.5 ps at SS and hold +30.7 and +25.8 ps at FF.

Runs of 1.3
^^^^^^^^^^^

The release was built from an empty build folder in a clean checkout with
``make signoff SIGNOFF_FLAGS=--release``, which rebuilds releases 1.1 and
1.2, runs the metal-only ECO, runs the sign-off command whole with the
release bars on the tile and then on the block, and then every one of the
project's own checks. The rebuilt 1.1 and 1.2 DEFs matched
``eco/start.sha256``, and the 1.3 top's DEF was byte for byte that of the
working build (B14)::

    9869cc10789de1b15d1095d6c25f98bf567a8e3a76c910251dfc61cab55ea90d  build/yushan_dds_metal/final.def

The earlier builds of 1.3, each in a clean checkout, are kept in the runs
table:

- At ``22a96af`` both levels gave SIGNOFF PASS (T21, S16), and the own
  checks stopped on a race: the plain and the closed-gate scan shift wrote
  the same file of cell models at once (``FileNotFoundError`` on its
  rename). ``55ed31b`` gives each its own file before the rename.
- At ``55ed31b`` both levels gave SIGNOFF PASS again (T22, S17), and the own
  scan check failed to build its simulator for the block: the compiler died
  with a bus error on the hierarchical build's precompiled headers, as it
  had in a trial of the scan checks beside the release build. ``49f5a1f``
  makes such a build once more with one job, and changes nothing else.
- The own checks and ``make handoff`` in that checkout, brought to
  ``49f5a1f``, were cut off by a stop of the machine before they ended, and
  gave no result. A new clean checkout of ``49f5a1f`` gave the tile's SIGNOFF
  PASS again and was stopped during the block's sign-off, when the
  ``far_start`` run (row X1) was added as an own check in ``45fd274``.

=====  ========================================  ==============================================
Run    What                                      Result
=====  ========================================  ==============================================
T23    tile, whole sign-off, ``--release``       SIGNOFF PASS, 29 checks, ``frozen`` and
                                                 ``record`` among them
S18    block, whole sign-off, ``--release``      SIGNOFF PASS, 31 checks, ``frozen`` (against
                                                 1.2), ``equiv`` (against the resynthesis) and
                                                 ``record`` among them
O7     own checks on the layouts of T23 and S18  384 items passed, 0 failed: flat timing,
                                                 reset arrival, the staging registers' paths,
                                                 clocks, tile and block views, SLVT, scan shift
                                                 and the closed-gate shift, four-state run,
                                                 chain latency, queue bench, M7, IR sum, reset
                                                 domains, spare cells, the staging, far-start
                                                 and reset benches (each also failing on the
                                                 earlier RTL), the tone survivors' proofs,
                                                 equivalence, M7 coupling
--     ``make handoff``                          87 checks passed (tile 26, block 30, block views
                                                 31), MANIFEST at ``45fd274`` with a clean work
                                                 tree
=====  ========================================  ==============================================

``make signoff`` took 101 minutes and ``make handoff`` 18. The first
``make handoff`` ran after ``make excerpts`` and ``make doc-picture`` had
rewritten six documentation files in the checkout, so its MANIFEST called the
work tree dirty; with those files restored, ``make handoff`` wrote the
MANIFEST again on the same views and passed the same 87 checks.

The verdict lines of T23 and S18 are in
``runs/excerpts/yushan_tile_release_1_3.txt`` and
``runs/excerpts/yushan_dds_release_1_3.txt``, and the mutants that their
draws did not catch in ``runs/excerpts/yushan_tile_mutants.txt`` and
``runs/excerpts/yushan_dds_mutants.txt``.

Open items of 1.3
^^^^^^^^^^^^^^^^^

No item of the sign-off command or of the project's own checks was open, and
``signoff/pending`` was empty. The README listed what remained open, each with
its run. Besides those:

- The metal-only ECO found its gates by a walk from the changed registers
  that stops at twelve gates; the walk proves nothing by itself, and
  ``equiv``, ``rtl`` and ``make eq-top`` stand behind the result.
- The staging registers' worst paths before the change are the stage's own
  extraction; the sign-off level has them after the change only (O7).

Closed in 1.3
^^^^^^^^^^^^^

- The staging registers keep what software wrote through a core reset, so a
  ``SEG_PUSH`` or ``GAIN_WRITE`` that the register port sends again after the
  reset pushes the written segment or writes the written gain (design
  review, row W8). The ``reset_sweep`` run checks it at 28 resets (T23, S18),
  and ``make check-staging-bench`` shows that run failing on release 1.2's
  RTL (O7).
- The change is in the routed top by a scripted metal-only ECO on release
  1.2's database: no cell added, removed, resized or moved and 46 nets
  rerouted (S18), base layers, placement, pins, clock tree and
  M7 to M9 unchanged, ``equiv`` against the resynthesis of ``rtl/`` and
  ``rtl`` passing (S18), ``make eq-top`` passing (O7)
  (``runs/top-metal-eco.rst``).
- Of the tile's seven mutant survivors of 1.2, three are caught by the
  ``tones`` run and four are proved to change nothing the top can send them
  (``make check-tone-survivors``, O7); the scan enables of the clock gates
  are tested by a shift with every gate's enable closed (``make
  check-scan-gated``, O7). The release's draws: the tile's caught 29 of 30
  and 17 of 20 in control logic (T23, those four left), the block's 28 of
  30 and 20 of 20, with the two survivors of release 1.2 that change no
  output in functional operation (S18; ``runs/tile-mutant-survivors.rst``,
  ``runs/top-mutant-survivors.rst``, ``runs/excerpts``).
- A resent push whose start lies far ahead of the restarted count waits at
  the head of the queue with later pushes behind it, and a second core reset
  empties the queue (row X1): the ``far_start`` run checks both against the
  model and fails on release 1.2's RTL (``make check-far-start``, O7).
- The M7 coupling check runs inside ``make signoff`` on the released layout
  (O7, figures above).

Release 1.2
-----------

Release 1.2 is commit ``4adf0e3``. It is release 1.1's routed
layout with the reset crossings changed by a functional ECO and spare cells
added at both levels. Release 1.1 (``53c7efb``) rebuilds bit for bit from
the same commit, since the change is a patch in ``eco/`` on a copy of the RTL
and bench and a set of scripted stages on the routed 1.1 databases.

Changes in 1.2 since 1.1
^^^^^^^^^^^^^^^^^^^^^^^^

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

ECO of 1.2
^^^^^^^^^^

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

Runs of 1.2
^^^^^^^^^^^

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

Open items of 1.2
^^^^^^^^^^^^^^^^^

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
