The bench at both grades
========================

Release 1.5's sign-off of the 1.6 GHz grade failed on two items of the
bench, not of the design (design review, rows Z8 and Z9). Both are fixed in
the bench and its case generator, and the grade's bench, coverage, mutant
and gate-level runs now pass at both levels.

Phase sweep (row Z8)
--------------------

The ``reset_phases`` case swept each reset over 72 offsets of seven eighths
of a core period. The read that opens the first sweep follows a core reset
and waits for the core's ready flag, so it takes 8 ``reg_clk`` cycles, 40 ns,
at either grade. At 625 ps the 72 offsets ended at 38.9 ns (GT4)::

  reset 1 at 72 offsets up to 38.890 ns after a request (access 64 core_clk cycles): 8 of 8 core_clk phases, 10 of 10 reg_clk phases
  ERROR reset 1 offsets end before the access does

The case generator now takes the count from that access: one ``reg_clk``
cycle past it, at the core period of each grade, and never fewer than 72.
That gives 84 offsets at the same step. The bench's check is unchanged.

=========  =========  ============================  ==========================
Grade      Offsets    Reach                         Access before the sweep
=========  =========  ============================  ==========================
1.5 GHz    72 (1.5)   41.4 ns                       60 core_clk cycles, 40 ns
G16        72 (1.5)   38.9 ns, check fails          64 core_clk cycles, 40 ns
1.5 GHz    84         48.4 ns                       60 core_clk cycles, 40 ns
G16        84         45.5 ns                       64 core_clk cycles, 40 ns
=========  =========  ============================  ==========================

With 84 offsets, 35 accesses of each sweep at 625 ps were acknowledged
before the reset fell (38 at 1.5 GHz), so every sweep reaches past the
acknowledge (BV1). ``make check-phase-sweep`` writes the case with 72 offsets
and runs it at 625 ps on ``rtl/``, where the check must fail::

  PASS phase_sweep_bad_input 72 offsets at 0.625 ns fail the sweep's reach: reset 1 at 72 offsets up to 38.890 ns after a request (access 64 core_clk cycles)

Acknowledge in a register reset (row Z9)
----------------------------------------

From the start state seed1, the grade's synthesized top powers up with
``reg_ack`` high and keeps it at the first ``reg_clk`` edge of the register
reset. The monitor read that as an acknowledge of two cycles in every case
(GS4)::

  fail synth/test=late: fails from seed1: BENCH FAIL late: 1 errors, after: [10000] ERROR reg_ack high for two cycles

The interface specification lets ``reg_ack`` take any value at edges 1 and
2 of a register reset. The check now skips the two values that those edges
give, which the monitor sees at its edges 2 and 3. At edge 1 both values
come from before the reset, and they are checked as everywhere else.
``make check-ack-hold`` runs the ``registers`` case on a copy of ``rtl/``
whose register port holds each acknowledge for a second cycle::

  PASS ack_hold_bad_input 123 acknowledges of two cycles caught on a port that holds reg_ack, test registers, first at 90000 ps

Runs
----

BV1 is ``signoff run --only lock,design,bench --record`` of all four
configurations, which wrote the bench's figures into ``signoff.csv``
(``767bce5``). BV2 is ``make bench-exact-period``. All were made in the
working build before the commits of ``d66d12f`` to ``767bce5``, with the
bench and cases of ``7e27ed5`` and the grade's rows already taken out of
``signoff/pending``; BV3 to BV6 ran on the grade's layouts of release 1.5
(GT2, GS3), which the release build of 1.5.1 rebuilds byte for byte.

=====  ===============================================  ====================================================
Run    What                                             Result
=====  ===============================================  ====================================================
BV1    bench of all four configurations                 every case passes at 0.625 and 0.666667 ns; 84
                                                        offsets a sweep; sign-off applies 0.626 ns at G16
BV2    queue_race and reset_sweep at 100 fs precision   queue_race at 625 ps: 25 of 49 leads not hit, BENCH
                                                        FAIL; at 0.666667 ns: 0 of 48; reset_sweep 4 of 4
                                                        core_clk phases at both
BV3    G16 block: coverage and gate-level runs          lines 99.1%, branches 97.7%; 24 of 24 gate-level
                                                        items pass from seed1, seed2, seed3 and ones
BV4    G16 tile: bench, coverage, gate-level runs       15 of 15 bench items; lines and branches 100%; 24 of
                                                        24 gate-level items
BV5    G16 tile: mutant draw                            29 of 30 and 17 of 20 caught; survivors 11, 92, 99,
                                                        103, those of the 1.5 GHz tile
BV6    G16 block: mutant draw                           28 of 30 (1 proved equivalent, 1 set aside) and 20 of
                                                        20 caught; survivors 3 and 21, those of the 1.5 GHz
                                                        block
=====  ===============================================  ====================================================

The mutant draws of the grade are those of the 1.5 GHz grade, since the
draw comes from the RTL's text, and the survivors are the same: the tile's
four are proved to change nothing that the top can send them (``make
check-tone-survivors``, ``tile-mutant-survivors.rst``), and the block's two
change no output in functional operation (``top-mutant-survivors.rst``).

What the bench's review found
-----------------------------

The whole bench and case generator were then read against the interface
specification for constants tied to one core period. Six items were found
(design review, rows Z10 to Z15); none changes a verdict at either grade,
and none is fixed in this release, because the other cases stay as they
are and the bench takes only the two fixes above.

- The bench keeps time to 1 ps, so the grade runs at 626 ps, and
  ``reg_clk`` drifts 8 ps a cycle against ``core_clk``. At exactly 625 ps
  the clocks lock 8 to 1, and ``queue_race`` reaches only half its leads
  (BV2). Its own check fails loudly there.
- ``reset_sweep``'s staging points cluster in two groups of phases at
  625 ps, but still hit all four bins (BV1, BV2).
- ``late`` has no candidate sample to spare at 625 ps for the longest
  acknowledge allowed; the measured take is the ninth candidate (BV1).
- ``reset_sweep``'s sweeps have no reach check; at 625 ps 8, 28 and 2 of
  their accesses were acknowledged before resets 1, 2 and 3 (BV1).
- The bench releases ``core_rst_n`` half a period after a rising edge,
  0.5 ps past the grade's window, which matters only in a timed run.

Not run: a timed gate-level run, and the cases' fixes that the review
proposed (more staging offsets, samples per register cycle taken at
625 ps, a reach check in ``sweep``), apart from the review's own runs of
them on copies, which are not part of the project.
