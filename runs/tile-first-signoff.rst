Tile from placement to its first whole sign-off
===============================================

This run took the stitched placement through the new stages: clock tree with
repair at SS and FF (``flow/tile/cts.tcl``), global route with repair
(``flow/tile/groute.tcl``), detailed route, fill and extraction
(``flow/tile/route.tcl``), the GDS merge (``flow/common/stream.py``) and the
views. The whole flow, from synthesis to GDS, takes about 90 s on 8 threads, and
gives the same database on every run.

Clock tree
----------

The tree has 205 buffers of the first threshold (BUFx4 to BUFx16f) in seven
levels, with a skew bound of 30 ps and the clock wires estimated on M5. The 75
clock gates sit between the tree and their registers. Every gated branch lies
within 6 ps of the mean of the ungated registers at both corners
(``reports/route_clock.rpt`` lists each branch).

.. code-block:: text

   clocks: core_clk at SS, 4346 registers, latency 122.4 to 191.9 ps (mean 186.5), spread 69.6 ps, gated branches 75, worst branch mean +5.3 ps from the ungated mean
   clocks: core_clk at FF, 4346 registers, latency 73.1 to 111.9 ps (mean 107.0), spread 38.8 ps, gated branches 75, worst branch mean -5.5 ps from the ungated mean

The four lock-up latches are the registers at 122 ps, clocked two levels up the
tree (see ``tile-lockup-latch.rst``). Without them the flops span 180.5 to
191.5 ps at SS, 11 ps.

Repair and route
----------------

Repair ran at SS and FF together, with 5 ps of setup and 10 ps of hold in hand.
Hold took 1,451 buffers after the tree and 291 more after global route, most of
them on the scan shift paths between neighbouring flops.

=====================  ===========  ===========  =========  ========  ======  ===========
Stage                  setup WNS    hold WNS     hold WNS   overflow  DRC     cell area
                       SS           SS           FF
=====================  ===========  ===========  =========  ========  ======  ===========
placement (ideal)      -11.4 ps     -5.0 ps      --         --        --      3336.6 um2
clock tree, repaired   +1.9 ps      +22.1 ps     +8.8 ps    --        --      3527 um2
global route           +12.9 ps     +23.2 ps     +10.0 ps   0         --      3538 um2
routed, extracted      +15.0 ps     +21.2 ps     +8.5 ps    --        0       3538.3 um2
sign-off               +18.6 ps     +21.3 ps     +8.3 ps    --        0       3538.3 um2
=====================  ===========  ===========  =========  ========  ======  ===========

TNS was 0 at both corners from the repaired tree on. Global route used 16% of
the M2 to M6 capacity at the platform's own settings, with no overflow and the
tightest area at 79%, so no layer adjustment was needed. The detailed route
ended with no violation after five iterations, in 9 s. Antenna repair has
nothing to do, since the technology LEF has no antenna rules. The final cell
area is 75.2% of the core (75.8% with taps), up from 70.9% at placement, and
16.9% of the 22,444 cells are SLVT.

Whole sign-off
--------------

.. code-block:: text

   FAIL  structure    fail latch: 4 latches not listed under [[allow]] what = "latch": scan_lockup_0 ... scan_lockup_3
                      fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
   ERROR bench        the bench does not build: %Error-MODMISSING: rtl/sram_tone_mirror.sv:13:3: Cannot find file containing module: 'fakeregfile_128x64'
   FAIL  clocks       fail port_skew/func/SS/core_clk: 0.058476 ns (at most 0.033333), scan_lockup_0/CLK at 0.1268, mean 0.1853
   ERROR record       runs/signoff.csv has no row for yushan_tile: run once with --record, and commit it
   figures: cell_area_um2=3538.3 wire_length_um=74952 setup_slack_ns=0.018565 hold_slack_ns=0.008348
   SIGNOFF FAIL yushan_tile (not signed off): 18 passed; failed: bench, coverage, mutants, gatesim, structure, power, ir, clocks, record

Every check of the layout passed: placement, grid, routing, DRC (no marker
beyond the stock rules), LVS, parasitics, corners, slack in both modes at all
three corners, electrical, constraints, exceptions, equivalence with the
synthesized netlist and the RTL check. What failed has these causes:

- bench, coverage, mutants, gatesim, power and ir: the tile is tested inside
  the top's bench, which instantiates the three SRAMs, and the tile's sign-off
  configuration has no ``[[macro]]`` entries with their models. Power and drop
  need the bench's workload, so they could not run.
- structure: the lock-up latches are not listed under ``[[allow]]``, and the
  tile does not read ``test_mode``, which the plan puts on its south edge.
- clocks: the lock-up latches are clocked 58 ps before the mean at SS, outside
  the port registers' window of 33 ps, for the reason in
  ``tile-lockup-latch.rst``.
- record: ``runs/signoff.csv`` has no row for the tile yet.

Not run or not judged: the power and IR drop of the tile, the shift simulation
through the chains, and the top's flat timing of the chain and scan ports.
