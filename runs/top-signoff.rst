Top: the first two whole sign-off runs
======================================

The first whole run of the block (S1, on B6) took the routed, hold-repaired top with
the routed tile's views. Slack, clocks, electrical, LVS and the bench passed,
with setup +29.7 ps and hold +9.8 ps. It failed on:

.. code-block:: text

   equiv   macros | 4 of 1380 macro inputs differ from the synthesised netlist: u_tile_0/scan_in[0] ...
   crossings  unlisted/func | 129 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to u_core_reset_sync.u_second ...
   ir      drop/VDD | 2.5243 % (at most 2), 17.7 mV at u_scheduler.u_refresh.u_memory.u_macro (4.18, 148.704)
   drc     rule/V7.M7.EN.1 | 51 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (24.27, 207.98) ...
   parasitics  SS | 730 of 21767 loaded nets have no or partial parasitics (unrouted or open?)

Causes and fixes:

- The scan stitch put the top's own flip-flops ahead of ``u_tile_0``, so the
  tiles' scan inputs differed from the RTL's wiring. The top's flip-flops now
  follow ``u_tile_11`` (``top-scan-chain-order.rst``), and the tiles' scan
  inputs are those of the RTL.
- The register port's crossings were not yet listed. The configuration now
  names the handshake synchronizers, the ready flags, the resets and the
  qualified data; the crossings check then passed 9 of 9.
- The 730 nets are the chain nets between abutted tiles, joined only by the
  touching pins, so extraction saw no wire. The route stage now draws a stub on
  the pins' layer across each abutment.
- The V7 markers sat where the grid's M7 straps stopped 4 nm past their top
  vias at the north edge; the M7 straps now run to the die edges.
- The IR drop peaked at the tone mirror, at the top of the SRAM stack, fed by
  thin M7 and sparse M8 straps. M5 straps every 2.7 um in the column (S2),
  then M7 every 1.344 um and M8 every 5.4 um (S3) brought it under 2%
  (``top-grid-ir.rst``).

The second run (S2, on B7) passed drc, parasitics and crossings. What is left:

.. code-block:: text

   ir      drop/VDD | 2.0754 % (at most 2), 14.5 mV at u_scheduler.u_refresh.u_memory.u_macro (4.18, 148.704)
   levels  yushan_tile | build/signoff/yushan_tile/report.json says FAIL, but changed since: rtl/yushan_pkg.sv

=====================  ===========  ===========
Figure                 S1           S2
=====================  ===========  ===========
setup slack            +29.7 ps     +41.1 ps
hold slack             +9.8 ps      +10.0 ps
IR drop, VDD           2.52 %       2.08 %
DRC markers            51           0
nets without RC        730          0
power, workload, TT    246.9 mW     247.1 mW
=====================  ===========  ===========

The equivalence checks of S2 did not run, because the configuration named
tile pins as inserted ports, which it may not; that entry is gone. Power
counts each tile at its own run's 17.9 mW and each SRAM at the assumed 3 mW,
so it is an estimate.

Third run
---------

The third run (S3) read the block with the denser grid of B8, which feeds the
SRAM stack more strongly, and the tile's passing run (T12) beside it. Every
check passed but ``record``, which needs a run with ``--record`` to write the
block's figures first:

.. code-block:: text

   PASS   ir           2 of 2 items passed
   PASS   levels       1 of 1 items passed
   PASS   slack        42 of 42 items passed
   ERROR  record       0 of 1 items passed
        error run: runs/signoff.csv has no row for yushan_dds: run once with --record, and commit it

=====================  ===========  ===========
Figure                 S2           S3
=====================  ===========  ===========
setup slack            +41.1 ps     +58.1 ps
hold slack             +10.0 ps     +9.8 ps
IR drop                2.08 %       1.13 %
clock skew (top)       21.5 ps      20.3 ps
=====================  ===========  ===========

Recorded run
------------

The fourth whole run (S4) read the same layout as S3 with ``--record``, which
writes the block's figures to ``signoff.csv`` in place of comparing them. It
gave ``SIGNOFF PASS yushan_dds: 29 passed`` (its lines are in
``excerpts/yushan_dds_signoff.txt``), with the same figures as S3: setup
+58.1 ps, hold +9.8 ps, power 247.2 mW, and the levels check reading the
tile's passing run.

Runs from one commit
--------------------

The tile's views moved to sign-off's parasitics (``tile-views.rst``), which
changed the block's layout, so both levels were run again from clean
checkouts with ``make signoff``, which builds every level to GDS and runs
both whole sign-offs and the own checks.

- T13 and S5, at ``ce331b1``: the tile passed (27 checks, with the die-area
  goal judged). The block passed every check but ``record``: its setup slack
  came to +32.6 ps, on a path inside the efficiency table's logic, against
  the +58.1 ps recorded from S4. The recorded rows described the old layout,
  so they were cleared (``7817d19``).
- T14 and S6, at ``7817d19``, which also holds the queue fix
  (``top-queue-full-push.rst``): the tile passed 28 checks, the lock check
  now included, with every figure equal to T12's, so the tile's recorded
  rows hold. The block passed 29 checks and stopped at ``record``, which
  finds no row:

  .. code-block:: text

     ERROR record       0 of 1 items passed, 0 s
             error run: runs/signoff.csv has no row for yushan_dds: run once with --record, and commit it

- S7, at ``7817d19`` in the same checkout and on the same layout as S6, with
  ``--record``: ``SIGNOFF PASS yushan_dds: 29 passed``, with the figures of S6 written to ``signoff.csv``. Its verdict lines are in ``excerpts/yushan_dds_signoff.txt`` and its main paths in ``excerpts/yushan_dds_paths.txt``.

=====================  ===========  ===========  ===========
Figure                 S5           S6           S7
=====================  ===========  ===========  ===========
setup slack            +32.6 ps     +45.3 ps     +45.3 ps
hold slack             +10.0 ps     +8.2 ps      +8.2 ps
IR drop, VDD           1.13 %       1.13 %       1.13 %
power, workload, TT    247.1 mW     247.6 mW     247.6 mW
cell area              3,061 um2    3,142 um2    3,142 um2
=====================  ===========  ===========  ===========
