Tile scan stitching after global placement
==========================================

The floorplan swaps every flop of the tile for its scan twin and ties each SI to
the flop's own QN. The placement stage now stitches the 4,342 scan flops into four
chains right after global placement, before port buffering, electrical repair and
detailed placement (``flow/common/scan_stitch.tcl``, called from
``flow/tile/place.tcl``). The chains are ordered by location.

- The flops of ``core_clk`` are cut into four strips across the south edge, with
  equal counts, one strip a chain. The strips go to the chains in the order of
  their ``scan_in`` pins.
- Each strip is walked as a serpentine of an even number of vertical lanes, up
  the first lane and down the next. The lane width is chosen so that the hop
  along a lane and the hop across it cost about the same, which gave lanes of
  about 2 um. A chain therefore starts and ends near the south edge.
- Each chain ends in a lock-up latch (``DLLx1``, transparent while ``core_clk``
  is low) placed at its ``scan_out`` pin, which replaces the tie cell that drove
  the port.
- Buffers and inverters that timing-driven placement had put on the old SI to QN
  nets, and that drive nothing once the SI pins move, are removed.

The chain list is traced from the layout, through buffers, inverters, flops and
latches (``flow/common/scan_trace.tcl``). The placement stage writes it to
``reports/place_scan_chains.txt`` and the final stage to
``build/yushan_tile/scan_chains.txt``, one line per flop with its chain,
position, name and whether the data reaching its SI is inverted. SDFH has only
QN, so the flag alternates along a chain.

Results
-------

.. code-block:: text

   scan_stitch: chain 0 scan_in[0] -> scan_out[0], 1085 flops
   scan_stitch: chain 1 scan_in[1] -> scan_out[1], 1086 flops
   scan_stitch: chain 2 scan_in[2] -> scan_out[2], 1085 flops
   scan_stitch: chain 3 scan_in[3] -> scan_out[3], 1086 flops
   scan_stitch: south edge, 4 chains, removed 1 buffers left driving nothing
   PASS tile_scan_chains 4342/4342 flip-flops reached from the scan inputs; 4 whole chains

==================================  ===================  ======================
Figure (placement, SS, ideal clock)  before (no stitching)  after stitching
==================================  ===================  ======================
cell area                           3316.8 um2 (70.5%)   3336.6 um2 (70.9%)
scan hops, total Manhattan length   --                   5,194 um (1.2 um a hop)
longest scan hop                    --                   17.6 um
worst setup slack                   +2.4 ps              -11.4 ps
==================================  ===================  ======================

The scan hops add about 9% to the placement's 57 mm of wire. The only new
setup misses are the four ``scan_out`` paths, from the lock-up latches through
the slow port buffers; the clock tree stage deals with them (see
``tile-lockup-latch.rst``).

Leaving ``scan_en`` under case analysis in the flow's constraints would have left
its net with all 4,417 loads unbuffered, since repair skips ports held constant.
The flow therefore times the layout with ``constraints/yushan_tile_layout.sdc``,
in which ``scan_en`` and ``test_mode`` are free, so the scan enable gets a buffer
tree and the shift paths get hold repair at the functional period.

Not checked here: the shift simulation through the chains, which reads
``scan_chains.txt`` and belongs to the bench.
