Runs
====

Each row is one run of the flow or of the sign-off command that decided
something. Slacks are the worst at the slow corner (setup) and the worst of
both corners (hold), with 5% OCV; "est." marks synthesis estimates before any
layout. Records of the runs that changed the design or the flow stand beside
this table, and ``signoff.csv`` holds the figures of the last recorded
sign-off runs.

Tile
----

====  ========  ===============================  ============  =========  ==========  =========  ========  =====  ===========
Run   Commit    What                             Stage         WNS (ps)   TNS (ps)    Hold (ps)  Overflow  DRC    Cell area
====  ========  ===============================  ============  =========  ==========  =========  ========  =====  ===========
T1    --        first synthesis, 4 lanes         synthesis     -36 est.   -1406 est.  --         --        --     2,169 um2
T2    --        five lanes, placed               placement     +2.4       0           -3.8       --        --     3,317 um2
T3    --        scan chains stitched             placement     -11.4      -53.0       -5.0       --        --     3,337 um2
T4    --        clock tree, scan_in max 523 ps   clock tree    +3.6       0           -37.1      --        --     3,527 um2
T5    --        clock tree, scan_in max 333 ps   clock tree    +1.9       0           +8.8       --        --     3,527 um2
T6    --        global route                     global route  +12.9      0           +10.0      0         --     3,538 um2
T7    --        latches two levels up the tree   route         +15.0      0           +8.5       0         0      3,538 um2
T8    --        latches held in a 32 ps window   route         -18.9      -79.3       +8.6       0         0      3,544 um2
T9    --        whole sign-off of T7             sign-off      +18.6      0           +8.3       --        0      3,538 um2
T10   --        latches on the tree, new budget  route         +15.7      0           +8.5       0         0      3,548 um2
T11   --        whole sign-off of T10            sign-off      +18.7      0           +8.0       --        0      3,548 um2
T12   --        whole sign-off, SIGNOFF PASS     sign-off      +18.7      0           +8.0       --        0      3,548 um2
T13   ce331b1   whole sign-off, clean checkout   sign-off      +18.7      0           +8.0       --        0      3,548 um2
T14   7817d19   whole sign-off, clean checkout   sign-off      +18.7      0           +8.0       --        0      3,548 um2
T15   7156335   release run (--release)          sign-off      +18.7      0           +8.0       --        0      3,548 um2
T16   --        whole sign-off for the block's   sign-off      +18.7      0           +8.0       --        0      3,548 um2
                levels check
T17   53c7efb   release run (--release)          sign-off      +18.7      0           +8.0       --        0      3,548 um2
T18   --        spares, whole sign-off; record   sign-off      +18.7      0           +8.0       --        0      3,574 um2
                fails on the new bench figures
T19   --        T18 again with --record,         sign-off      +18.7      0           +8.0       --        0      3,574 um2
                SIGNOFF PASS
T20   4adf0e3   release 1.2 (--release)          sign-off      +18.7      0           +8.0       --        0      3,574 um2
T21   22a96af   first release run of 1.3         sign-off      +18.7      0           +8.0       --        0      3,574 um2
T22   55ed31b   second release run of 1.3        sign-off      +18.7      0           +8.0       --        0      3,574 um2
T23   45fd274   release 1.3 (--release)          sign-off      +18.7      0           +8.0       --        0      3,574 um2
T24   --        1.4 stage, registers swapped     sign-off      +19.0      0           +8.7       --        0      3,574 um2
                too; record fails on power
T25   --        1.4 stage, registers and port    sign-off      +18.8      0           +8.0       --        0      3,574 um2
                paths kept, SIGNOFF PASS
T26   39f2f0b   first release run of 1.4         sign-off      +18.8      0           +8.0       --        0      3,574 um2
T27   5e38539   release 1.4 (--release)          sign-off      +18.8      0           +8.0       --        0      3,574 um2
T28   d36e740   release 1.5 (--release)          sign-off      +18.8      0           +8.0       --        0      3,574 um2
T29   767bce5   release 1.5.1 (--release)        sign-off      +18.8      0           +8.0       --        0      3,574 um2
T30   3c7f200   release 1.6 (--release)          sign-off      +18.8      0           +8.0       --        0      3,574 um2
====  ========  ===============================  ============  =========  ==========  =========  ========  =====  ===========

The commit is the one whose clean checkout the run was made from. Runs before
T13 were made on working trees, and their commit was not noted; their records
were committed in ``790a06c`` (T1 to T12, B1 to B7, O1), ``43a3277`` (B8),
``f09b779`` (S1 to S3) and ``2d0db9d`` (S4).

- T1 to T2: the size decision (plan, Size). Records: ``tile-scan-stitch.rst``
  (T3), ``tile-scan-in-hold.rst`` (T4, T5), ``tile-lockup-latch.rst`` (T7, T8,
  T10), ``tile-first-signoff.rst`` (T9), ``tile-signoff.rst`` (T11), ``tile-views.rst`` (T13, T14),
  ``tile-mutant-survivors.rst`` (mutants-only draws of the tile on a working tree after T20, and
  the closed-gate scan shift).
  T16 was made on the working tree of ``ce4f729``, whose tile is that of
  ``7156335``. ``top-functional-eco.rst`` (T18 to T20, release 1.2's spare
  cells); T18 and T19 were made on the working tree at ``ffcae50``.
- ``power-breakdown.rst`` (P1, release 1.3's power by class, unit, threshold
  and clock gate) and ``power-recovery.rst`` (R1, T24, T25 and the attempts
  A2 and A3). T24, T25, S19 to S21 were made on the working trees between
  ``1f939b2`` and ``0c38166``, whose layout stages are those of ``84a47a9``;
  S19 and S20 ran only ``frozen``, ``slack``, ``electrical`` and ``clocks``.
  T25 and S21 renewed the power figure of ``signoff.csv`` with ``--only
  power --record``.

Top
---

====  ========  ===============================  ============  =========  ==========  =========  ========  =====  ===========
Run   Commit    What                             Stage         WNS (ps)   TNS (ps)    Hold (ps)  Overflow  DRC    Cell area
====  ========  ===============================  ============  =========  ==========  =========  ========  =====  ===========
B1    --        first placement                  placement     -23.9      -34.5       +17.1      --        --     2,880 um2
B2    --        placed tile views, crosstalk     global route  +28.3      0           -12.1      0         --     --
                buffering on
B3    --        crosstalk buffering off          global route  +28.9      0           -12.1      0         --     2,803 um2
B4    --        routed tile views, layout SDC    global route  +38.4      0           +9.7       0         --     --
B5    --        own SRAM clock buffers           route         +39.3      0           -44.6      0         0      --
B6    --        new tile views, hold ECO         GDS           +55.0      0           +10.0      0         0      3,048 um2
B7    --        tiles first in the chains,       GDS           +70.7      0           +3.9       0         0      3,065 um2
                M5 every 2.7 um, M7 to edges
B8    --        M7 every 1.344 um, M8 5.4 um     GDS           +83.1      0           +10.0      0         0      3,083 um2
S1    --        whole sign-off of B6             sign-off      +29.7      0           +9.8       --        51     3,048 um2
S2    --        whole sign-off of B7             sign-off      +41.1      0           +10.0      --        0      3,065 um2
S3    --        whole sign-off of B8             sign-off      +58.1      0           +9.8       --        0      3,083 um2
S4    --        recorded, SIGNOFF PASS           sign-off      +58.1      0           +9.8       --        0      3,083 um2
B9    7817d19   views from sign-off RC, queue    GDS           +63.4      0           +10.0      0         0      3,142 um2
                fix
S5    ce331b1   new views, clean checkout;       sign-off      +32.6      0           +10.0      --        0      3,061 um2
                record fails
S6    7817d19   clean checkout; no record row    sign-off      +45.3      0           +8.2       --        0      3,142 um2
S7    7817d19   recorded, SIGNOFF PASS           sign-off      +45.3      0           +8.2       --        0      3,142 um2
S8    7156335   release run (--release)          sign-off      +45.3      0           +8.2       --        0      3,142 um2
B10   --        reset window at the pin          GDS           +56.4      0           +10.0      0         0      3,109 um2
S9    --        whole sign-off of B10; removal   sign-off      +32.7      0           -287.2     --        0      3,109 um2
                fails, sdc, levels, record
B11   89a1b65   signals and clock on M2 to M6    GDS           +68.9      0           +10.0      0         0      3,105 um2
S10   53c7efb   layout checks of B11, recorded   sign-off      +36.0      0           +9.1       --        0      3,105 um2
S11   53c7efb   release run (--release)          sign-off      +36.0      0           +9.1       --        0      3,105 um2
B12   ffcae50   1.2 ECO on the routed 1.1 top    GDS           +68.9      0           +10.0      0         0      3,126 um2
S12   --        logic checks of B12; frozen      sign-off      --         --          --         --        --     3,126 um2
                fails (hold repair moved cells)
S13   --        whole sign-off of B12 with the   sign-off      +35.9      0           +9.1       --        0      3,126 um2
                hold repair locked; equiv,
                electrical fail
B13   9646a46   ECO copies read the input        GDS           +68.9      0           +10.0      0         0      3,126 um2
                buffers
S14   4adf0e3   release 1.2 (--release)          sign-off      +36.0      0           +9.1       --        0      3,126 um2
B14   491f700   1.3 metal-only ECO on the        GDS           +68.9      0           +10.0      0         0      3,126 um2
                routed 1.2 top
S15   --        sign-off of B14 but the          sign-off      +36.0      0           +9.1       --        0      3,126 um2
                function group; equiv against
                1.2's netlist rewired
E1    --        equiv of B14 against the         sign-off      --         --          --         --        --     3,126 um2
                resynthesis of 1.3
S16   22a96af   first release run of 1.3         sign-off      +36.0      0           +9.1       --        0      3,126 um2
S17   55ed31b   second release run of 1.3        sign-off      +36.1      0           +9.1       --        0      3,126 um2
S18   45fd274   release 1.3 (--release)          sign-off      +36.1      0           +9.1       --        0      3,126 um2
S19   --        1.4 stage on the router's        sign-off      -101.2     --          +9.7       --        --     3,126 um2
                extraction; slack fails
S20   --        1.4 stage on sign-off's          sign-off      +37.9      0           +9.7       --        --     3,126 um2
                extraction; FF and shift setup
                lower than S18's
S21   --        1.4 stage, registers and port    sign-off      +38.1      0           +9.1       --        0      3,126 um2
                paths kept, SIGNOFF PASS
S22   39f2f0b   first release run of 1.4         sign-off      +38.1      0           +9.1       --        0      3,126 um2
S23   5e38539   release 1.4 (--release)          sign-off      +38.1      0           +9.1       --        0      3,126 um2
S24   d36e740   release 1.5 (--release)          sign-off      +38.1      0           +9.1       --        0      3,126 um2
S25   767bce5   release 1.5.1 (--release)        sign-off      +38.1      0           +9.1       --        0      3,126 um2
B15   --        1.6 ECO, cone copied from the    GDS           +69.7      0           +10.0      0         0      3,126 um2
                resynthesis
S26   --        checks of B15; slack fails       sign-off      -172.9     --          +9.1       --        --     3,126 um2
B16   --        1.6 ECO, OR3 behind the old      GDS           +69.7      0           +10.0      0         0      3,126 um2
                inverter
S27   --        checks of B16, G16 only          sign-off      --         --          --         --        --     3,126 um2
B17   --        1.6 ECO, NAND2 for the inverter  GDS           +69.7      0           +10.0      0         0      3,126 um2
S28   --        checks of B17                    sign-off      +13.8      0           +9.1       --        --     3,126 um2
B18   --        1.6 ECO, reset from the mark     GDS           +69.7      0           +10.0      0         0      3,126 um2
                tree's AO32
S29   --        checks of B18; slack fails       sign-off      -49.2      --          +9.1       --        --     3,126 um2
B19   --        1.6 ECO, gates beside their      GDS           +69.7      0           +10.0      0         0      3,126 um2
                registers
S30   --        checks of B19                    sign-off      +38.1      0           +9.1       --        --     3,126 um2
S31   3c7f200   release 1.6 (--release)          sign-off      +38.1      0           +9.1       --        0      3,126 um2
====  ========  ===============================  ============  =========  ==========  =========  ========  =====  ===========

B runs give the flow's own extraction, S runs the sign-off command's.

- Records: ``top-channel-trunk.rst`` (B2, B4), ``top-noise-cures.rst`` (B2,
  B3), ``top-sram-clocks.rst`` (B5), ``top-route-hold-eco.rst`` (B6),
  ``top-scan-chain-order.rst`` and ``top-grid-ir.rst`` (B7, B8),
  ``top-scan-half-cycle.rst``, ``top-stream-and-names.rst``,
  ``top-signoff.rst`` (S1 to S8), ``top-queue-full-push.rst`` (B9),
  ``top-mutant-survivors.rst`` (the mutant draw of S4 and S6),
  ``top-reset-release.rst`` (B10, S9, S10), ``top-m7-coupling.rst`` (B11),
  ``top-block-views.rst`` (the block's views of B10, B11 and S11),
  ``top-functional-eco.rst`` (B12, B13, S12 to S14), ``top-metal-eco.rst``
  (B14, S15, E1, S16 to S18), ``power-recovery.rst`` (S19 to S23),
  ``status-eco.rst`` (B15 to B19 and S26 to S30 at both grades; T30, S31,
  GT7 and GS7 are release 1.6's build, ``doc/release.rst``). T21 and S16 are the first release run of 1.3,
  at ``22a96af``: both levels gave SIGNOFF PASS, and the own checks that
  followed stopped on a race between two scan checks. T22 and S17, at
  ``55ed31b``, passed too, and the own scan check's simulator build died
  with a compiler bus error. T23, S18 and O7 are the release build
  (``doc/release.rst``).
- S15 and E1 were made on the working tree at ``7a43531`` and ``1229d8f``,
  with B14's layout, which the release build gave again byte for byte.
- S12 and S13 were made on working trees between ``ffcae50`` and
  ``08405ed``; S13 wrote the block's figures into ``signoff.csv`` with
  ``--record``.
- B10 and S9 were made on working trees between ``b99151d`` and
  ``ce4f729``. S10 ran every layout check of the sign-off command on B11's
  layout, the function checks aside, with ``--record``, and renewed the power
  once the tile's whole run T16 was in place; its figures are those of
  ``runs/signoff.csv``, committed in ``53c7efb``.

Across the hierarchy
--------------------

O1 is the project's own checks (``make signoff-own``) on the routed layouts
and extracted parasitics of T11 and S1, one timer session per mode and
corner, with the abutted tile pins joined by zero-length links. O2 is all of
the project's own checks (``make own-checks signoff-own``) as ``make
signoff`` ran them in the clean checkout of T14 and S6, on those layouts and
the sign-off parasitics; its views check also times the top with the tiles'
views in each mode and corner.

=====  ========  ===================================  =====================================================
Run    Commit    Check                                Result
=====  ========  ===================================  =====================================================
O1     --        flat timing, setup SS, hold FF       52 passed: worst setup +18.7 ps, hold +8.0 ps; chain
                                                      pairs +208 ps setup, +97 ps hold; row turn +52 and
                                                      +157 ps
O1     --        clocks, SS, TT, FF                   78 passed: tile insertion 174 ps, tile skew 11.1 ps,
                                                      block skew 60.2 ps, root to flip-flop 408 ps (SS)
O1     --        tile views against flat timing       8 passed, 4 failed: clock-to-output 14.7 ps off at SS
                                                      and 11.4 ps at TT; setup and hold within 10 ps
O1     --        SLVT share                           3 passed: tile 16.4%, top 5.1%, block 15.6%
O2     7817d19   flat timing, setup SS, hold FF       52 passed: worst setup +18.7 ps, hold +8.0 ps; chain
                                                      pairs +210.2 ps setup, +98.5 ps hold; row turn +60.5
                                                      and +166.3 ps
O2     7817d19   clocks, SS, TT, FF                   78 passed: tile insertion 174.3 ps, tile skew 11.1 ps,
                                                      block skew 36.7 ps, root to flip-flop 385.6 ps (SS)
O2     7817d19   tile views against flat timing       24 passed: worst 7.4 ps (clock to output, SS), setup
                                                      and hold within 2.3 ps; scan inputs of u_tile_1 to
                                                      u_tile_11 not compared (see tile-views.rst)
O2     7817d19   SLVT share                           3 passed: tile 16.4%, top 3.9%, block 15.5%
O2     7817d19   scan shift, four-state, chain        all passed: 5 block chains of up to 14,055 flip-flops
                 latency, M7, IR sum, equivalence     shifted; chain latency 2 cycles; 0 shapes on reserved
                                                      M7 tracks; IR sum 1.94% (VDD); both levels equivalent
O3     7156335   every own check, release build       208 passed, 0 failed: the figures of O2, and the views
                                                      with the scan inputs of every tile compared in the
                                                      shift mode (1,822 setup and hold arcs, within 2.3 ps)
C1     --        coupling from the reserved M7        72 passed, 7 failed: setup -35.2 ps (loss 53.9 ps),
                 tracks, layout of S8                 hold -6.1 ps (loss 14.1 ps)
C2     --        coupling, layout of B11              79 passed: setup loses at most 15.1 ps, hold 1.2 ps
O4     53c7efb   every own check, release build       256 passed, 0 failed: flat setup +18.7 ps, hold +8.0 ps;
                                                      chain pairs +208.5 / +97.4 ps, row turn +73.6 /
                                                      +162.6 ps; block skew 40.1 ps, root 388.1 ps (SS);
                                                      tile views within 6.9 ps, block views within 1.0 ps,
                                                      both modes; SLVT block 15.7%; 0 M7 shapes on the
                                                      reserved tracks; IR sum 1.94% (VDD)
O5     4adf0e3   every own check, release 1.2 build   276 passed, 0 failed: flat setup +18.7 ps, hold +8.0 ps;
                                                      chain pairs +208.5 / +97.4 ps, row turn +73.6 /
                                                      +162.6 ps; resets reach their registers in 344.9 /
                                                      125.3 ps; block skew 40.1 ps, root 388.2 ps (SS);
                                                      tile views within 6.9 ps (1.1's views, see the
                                                      release notes), block views within 1.0 ps; SLVT
                                                      block 15.6%; 0 M7 shapes on the reserved tracks;
                                                      IR sum 1.94% (VDD); reset domains pass, and fail on
                                                      1.1; spares 1.00% at both levels
O6     4adf0e3   tile views against flat timing,      24 passed: worst 6.9 ps (clock to output, SS), setup
                 with the 1.2 views                   and hold within 2.2 ps
O7     45fd274   every own check, release 1.3 build   384 passed, 0 failed: flat setup +18.7 ps, hold +8.0 ps;
                                                      chain pairs +208.5 / +97.4 ps, row turn +73.6 /
                                                      +162.6 ps; staging registers +214.0 / +46.1 ps;
                                                      resets reach their registers in 345.0 / 125.3 ps;
                                                      block skew 40.1 ps, root 388.2 ps (SS); tile views
                                                      within 6.9 ps, block views within 1.0 ps; SLVT
                                                      block 15.6%; IR sum 1.94% (VDD); spares: 2 tie
                                                      cells taken at the top; far_start passes, and
                                                      fails on 1.2; M7 coupling: 79 passed, setup loses
                                                      at most 15.6 ps, hold 0.9 ps
O8     5e38539   every own check, release 1.4 build   384 passed, 0 failed: flat setup +18.8 ps, hold +8.0 ps;
                                                      chain pairs +208.5 / +97.4 ps, row turn +73.6 /
                                                      +162.6 ps; staging registers +169.1 / +46.1 ps;
                                                      resets 345.0 / 125.3 ps; block skew 40.1 ps, root
                                                      388.2 ps (SS); tile views within 6.9 ps, block
                                                      views within 1.0 ps; SLVT block 9.8%; IR sum
                                                      1.92% (VDD); spares unchanged; M7 coupling: 79
                                                      passed, setup loses at most 15.6 ps, hold 0.9 ps
O9     d36e740   every own check, release 1.5 build   384 passed, 0 failed: the figures of O8
GO2    d36e740   every own check of the 1.6 GHz       364 passed, 0 failed: flat setup +14.4 ps, hold +7.0 ps;
                 grade, release 1.5 build             chain pairs +170.1 / +94.5 ps, row turn +60.4 /
                                                      +159.8 ps; block skew 56.5 ps, root 395.6 ps (SS);
                                                      tile views within 7.1 ps, block views within 1.1 ps;
                                                      SLVT block 14.8%; IR sum 1.71% (VDD); M7 coupling:
                                                      79 passed, setup loses at most 15.0 ps, hold 1.0 ps
O10    767bce5   every own check, release 1.5.1       386 passed, 0 failed: the figures of O9, and the phase
                 build                                sweep and held acknowledge on bad inputs
GO3    767bce5   every own check of the 1.6 GHz       364 passed, 0 failed: the figures of GO2
                 grade, release 1.5.1 build
GO4    767bce5   GO3 again in O10's checkout          364 passed, 0 failed: the figures of GO2
O11    3c7f200   every own check, release 1.6 build   390 passed, 0 failed: the figures of O10 but M7
                                                      coupling's shift setup loss, 16.7 ps; and STATUS
                                                      across a take on rtl/ and release 1.5.1's RTL
GO5    3c7f200   every own check of the 1.6 GHz       364 passed, 0 failed: the figures of GO3 but the
                 grade, release 1.6 build             staging registers' setup, +128.3 ps
=====  ========  ===================================  =====================================================

O8 is the own checks of ``make signoff`` in the release checkout of T27 and
S23. The own checks of the earlier release checkout at ``39f2f0b`` (T26, S22)
stopped at the views' sessions, and passed in full once ``5e38539``'s
Makefile was in that checkout; they are not counted as a run.

O6 is ``make signoff-views`` in the release checkout, with the rule of
``314e9ca`` (the 1.2 tile views) given on make's command line, on the flat
sessions of O5. O7 is the own checks of ``make signoff`` in the release
checkout of T23 and S18, the M7 coupling check among them.

C1 and C2 are ``make check-coupling`` (``top-m7-coupling.rst``), made on
working trees at ``b99151d`` and ``6eb0f37`` with the scripts not yet
committed; C2's layout is that of S10 and S11, byte for byte.

The 1.6 GHz grade
-----------------

====  ========  ===============================  ============  =========  ==========  =========  ========  =====  ===========
Run   Commit    What                             Stage         WNS (ps)   TNS (ps)    Hold (ps)  Overflow  DRC    Cell area
====  ========  ===============================  ============  =========  ==========  =========  ========  =====  ===========
G0    2b4f234   release 1.4's tile at 625 ps     sign-off RC   -22.8      -4,977      --         --        --     3,574 um2
G0    2b4f234   release 1.4's top at 625 ps      sign-off RC   -3.6       -7.3        --         --        --     3,126 um2
GT1   --        first tile at 625 ps, 1.5 GHz    sign-off      +15.8      0           +7.1       --        0      3,668 um2
                grid; ir fails at 1.09%
GT2   --        edge straps; only the locked     sign-off      +17.2      0           +7.0       --        0      3,668 um2
                bench's reset_phases fails
GS1   --        top on GT1's tile, timing only   sign-off      +15.7      0           +9.3       --        --     3,122 um2
GS2   --        top on GT2's tile; levels,       sign-off      +14.4      0           +9.4       --        0      3,122 um2
                bench and gatesim fail
GT3   --        GT2 again with the bench items   sign-off      +17.2      0           +7.0       --        0      3,668 um2
                listed, SIGNOFF OPEN
GS3   --        top recorded on GT3, levels      sign-off      +14.4      0           +9.4       --        0      3,122 um2
                open, SIGNOFF OPEN
GT4   d36e740   release 1.5 (--release); fails   sign-off      +17.2      0           +7.0       --        0      3,668 um2
                only on listed items
GS4   d36e740   release 1.5 (--release); fails   sign-off      +14.4      0           +9.4       --        0      3,122 um2
                only on listed items
GT5   767bce5   release 1.5.1 (--release),       sign-off      +17.2      0           +7.0       --        0      3,668 um2
                SIGNOFF PASS
GS5   767bce5   release 1.5.1 (--release),       sign-off      +14.4      0           +9.4       --        0      3,122 um2
                SIGNOFF PASS
GT6   767bce5   GT5 again in T29's checkout      sign-off      +17.2      0           +7.0       --        0      3,668 um2
GS6   767bce5   GS5 again in S25's checkout      sign-off      +14.4      0           +9.4       --        0      3,122 um2
GT7   3c7f200   release 1.6 (--release)          sign-off      +17.2      0           +7.0       --        0      3,668 um2
GS7   3c7f200   release 1.6 (--release), the     sign-off      +14.4      0           +9.4       --        0      3,122 um2
                grade's functional ECO
====  ========  ===============================  ============  =========  ==========  =========  ========  =====  ===========

G0 is ``make timing-breakdown`` (``g16-breakdown.rst``), its second row the
top's worst ends. GT1 to GT3 and GS1 to GS3 were made on working trees
between ``2b4f234`` and ``0c734e4``; their layouts are those of ``make
GRADE=g16`` at ``ca95883`` (GT1 and GS1 before the edge straps). GT2 and GS3
wrote the grade's rows of ``signoff.csv`` with ``--record``. GO1 is the
grade's own checks on those layouts, 364 items passed (``check-ir`` run
again after GT3). GT4, GS4 and GO2 are the grade's release build, ``make
signoff-g16 SIGNOFF_FLAGS=--release`` in a clean checkout of ``d36e740``:
GO2 passed all 364 items. T28, S24 and O9 are the 1.5 GHz release build of
the same commit, run beside it: O9 passed all 384 items, with O8's figures.
Record: ``g16-grade.rst``; ``doc/release.rst`` gives both builds.

T29, S25 and O10 are release 1.5.1's build of the 1.5 GHz grade, ``make
signoff SIGNOFF_FLAGS=--release`` in a clean checkout of ``767bce5``; GT5,
GS5 and GO3 are the grade's, ``make signoff-g16 SIGNOFF_FLAGS=--release``
in a second clean checkout of the same commit, run beside it. All four
sign-off runs gave ``SIGNOFF PASS`` on the same DEFs as release 1.5
(``doc/release.rst``). GT6, GS6 and GO4 are ``make signoff-g16
SIGNOFF_FLAGS=--release`` run afterwards in the checkout of T29 and S25, so
that both grades were signed off from one checkout: the same verdicts and
DEFs, and GO4 passed 364 items.

T30, S31 and O11 are release 1.6's build of the 1.5 GHz grade, and GT7, GS7
and GO5 the grade's, in two clean checkouts of ``3c7f200`` run side by side.
All four sign-off runs gave ``SIGNOFF PASS``; the tiles' DEFs are release
1.5.1's and the tops' are those of B19 (``status-eco.rst``). The G16 rows of
B15 to B19 and S26 to S30 are in that record.

The bench at both grades
------------------------

BV1 to BV6 are the bench, coverage, mutant and gate-level runs of release
1.5.1's fixed bench, made before its commits (``bench-grades.rst``).

=====  ===================================  =====================================================
Run    What                                 Result
=====  ===================================  =====================================================
BV1    bench of all four configurations,    every case passes at 0.625 and 0.666667 ns; 84
       --record                             offsets a sweep
BV2    ``make bench-exact-period``          queue_race at exactly 625 ps: 25 of 49 leads not hit;
                                            every other run passes
BV3    G16 block: coverage, gate-level      lines 99.1%, branches 97.7%; 24 of 24 gate-level items
BV4    G16 tile: bench, coverage,           15 of 15; 100% of lines and branches; 24 of 24
       gate-level
BV5    G16 tile: mutant draw                29 of 30 and 17 of 20 caught, the 1.5 GHz survivors
BV6    G16 block: mutant draw               28 of 30 and 20 of 20 caught, the 1.5 GHz survivors
=====  ===================================  =====================================================

Power
-----

=====  ========  ===================================  =====================================================
Run    Commit    What                                 Result
=====  ========  ===================================  =====================================================
P1     f123c88   power breakdown of release 1.3       block 247.3 mW: tiles 215.0, SRAM views 16.4, SRAMs
                 (T23, S18)                           assumed 9.0, top cells 6.9; tile 43% registers, 43%
                                                      other logic, 13% clock tree, 0.3% leakage
R1     f123c88   power bound of the routed 1.3 tile   17.917 mW as routed; 17.252 with every changeable
                                                      cell at RVT, 17.815 at the smallest drive, timing
                                                      ignored
A2     --        tile re-implemented, SLVT priced     17.923 mW (power check alone), setup +17.2 ps at
                 five times higher                    SS in the flow
A3a    --        top re-implemented from rtl/         247.2 mW (power check alone, T23's tile)
A3b    --        A3a with the SRAMs' clocks gated     241.8 mW (power check alone, T23's tile)
=====  ========  ===================================  =====================================================

P1 and R1 were made on the working tree at the commit given, with sign-off
runs T23 and S18 of the release 1.3 build as their inputs. A2, A3a and A3b
were made in scratch worktrees of ``1f939b2`` (``power-recovery.rst``).
