Building and checking
=====================

Every generated file goes to ``build/``, which is never committed. The
README gives the release commands; this table lists the make targets by
what they build or check.

============================  ===================================================
Command                       What it does
============================  ===================================================
``make ci``                   the test command: model and script tests, the
                              bench and mutants at both levels, both levels
                              through detailed routing, the ECOs and the
                              power recovery, early
                              sign-off, the floorplan, scan, queue unit
                              bench, M7, reset-domain, spare-cell, staging,
                              far-start, STATUS-across-a-take, phase-sweep
                              and held-acknowledge bench and equivalence
                              checks, then the 1.6 GHz grade's layouts
                              through detailed routing and its functional
                              ECO, with its early sign-off, floorplan,
                              routing and equivalence checks and its bench
                              at 625 ps
                              (its coverage, mutants, gate-level runs and own
                              checks are left to its release build, which
                              CI's 30 minutes cannot hold)
``make release-src``          the RTL of releases 1.5.1, 1.2 and 1.1 in
                              ``build/src``, from ``rtl/`` and the patches in
                              ``eco/``
``make tile`` / ``make top``  one level of release 1.1 to GDS and its views
``make eco``                  release 1.2: release 1.1 rebuilt and checked
                              against ``eco/start.sha256``, then the spare
                              cells in the tile and the functional change and
                              spares at the top, on the routed databases
``make metal``                release 1.3: releases 1.1 and 1.2 rebuilt and
                              checked, then the metal-only ECO at the top
``make power``                release 1.4: releases 1.1 to 1.3 rebuilt and
                              checked, then the threshold swaps at both
                              levels and the tile's views
``make status``               release 1.6 of the top: the released top of
                              1.5.1 (release 1.4's at 1.5 GHz) rebuilt and
                              checked, then the staging-busy change by a
                              functional ECO of three gates, and the
                              resynthesis of ``rtl/`` for the equivalence
                              checks; ``make GRADE=g16 status`` does the same
                              on the 1.6 GHz grade's top
``make power-breakdown``      a level's sign-off power by class, unit,
                              threshold, drive and clock gate, with leakage
                              at FF and SS and the endpoints' slack by unit
``make power-bound``          the routed 1.3 tile's power with every
                              changeable cell at RVT or at its smallest drive,
                              timing ignored
``make signoff``              both levels from a clean checkout to GDS, the
                              sign-off command on each, then the project's own
                              checks; ``SIGNOFF_FLAGS=--release`` for the
                              release bars
``make signoff-g16``          the same for the 1.6 GHz grade: release 1.4's
                              tile (the grade tile's ``[frozen]`` start), the
                              grade's layouts and functional ECO, sign-off
                              and own checks
``make GRADE=g16 TARGET``     any flow or check target on the 1.6 GHz grade,
                              in build folders with the suffix ``_g16``
``make timing-breakdown``     release 1.4's routed levels timed at 625 ps,
                              their failing ends by unit and register group
``make handoff``              the hand-off views of both levels in
                              ``build/handoff``, with their checks, the
                              block's views against flat timing among them
``make handoff-g16``          the 1.6 GHz grade's hand-off views in
                              ``build/handoff_g16``, with the same checks
``make check-queue``          the segment queue's unit bench, a push in each
                              cycle around a take from a full queue
``make check-reset-domains``  each level's final netlist: another clock's
                              reset clears only a synchronizer's first stage,
                              and an assertion reaches only synchronizer
                              stages; fails on release 1.1's top
``make check-staging-bench``  the ``reset_sweep`` run on release 1.2's RTL,
                              which must fail on its cleared staging registers
``make check-far-start``      the ``far_start`` run, a resent push far ahead
                              of the restarted count, on ``rtl/`` and on
                              release 1.2's RTL, where it must fail
``make check-status-take``    the ``status_take`` run, STATUS read around
                              takes at every cycle of the read's reach, on
                              ``rtl/`` and on release 1.5.1's RTL, where it
                              must fail, at both grades' periods
``make check-phase-sweep``    the ``reset_phases`` case written with 72
                              offsets and run at 625 ps, where the bench's
                              check of the sweep's reach must fail
``make check-ack-hold``       the ``registers`` case on a copy of ``rtl/``
                              whose register port holds each acknowledge for
                              two cycles, which the bench must catch
``make bench-exact-period``   ``queue_race`` and ``reset_sweep`` on a copy of
                              the bench that keeps time to 100 fs, at both
                              grades' periods (a record, not a check)
``make check-spares``         count, mix, reach, ties and open outputs of each
                              level's spare cells, and the spares that an ECO
                              took
``make check-scan-gated``     scan shift through the tile's chains with every
                              clock gate's enable closed
``make check-coupling``       the final layout timed with a switching wire on
                              every reserved M7 track
``make excerpts``             the main paths and figures of the last sign-off
                              runs, and the mutants that their draws did not
                              catch, into ``runs/excerpts``
============================  ===================================================

Each level's flow saves a database after every stage, and a stage is
redone when the content of its inputs changes. ``make GRADE=g16`` runs any
of the flow and check targets on the 1.6 GHz grade, in build folders with
the suffix ``_g16``.
