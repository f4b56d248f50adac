Top clock tree: channel trunk and balanced column branch
=========================================================

We built the top's ``core_clk`` tree as the plan draws it. The tree builder makes the column's tree
(registers, clock gates, lock-up latches) with the tiles and SRAMs taken off the net. A root buffer east
of the SRAM stack then drives two branches: the column branch, and a trunk along the channel of two
repeaters, a centre buffer, one buffer for each half of the row and one tap for each facing pair of
tiles. The column branch is delayed by a chain of buffers until its registers arrive with the tile
registers (tap latency plus the tile's ``max_clock_tree_path``, read at the pin's slew).

First run, on the placed tile's views. These have no tree, so each tile clock pin loads 308 fF and the
view gives no insertion delay. Every tap then drove 616 fF, and its slow edge spread early and late
arrivals far apart::

    clocks: after repair FF: tile pins 250.8 to 264.3 ps (neighbours within 9.1 ps)
    cts: FF worst hold slack -11.9 ps, hold TNS -460.6 ps
    -11.9  u_tile_10/chain_sum_out[20] -> u_tile_11/chain_sum_in[20]

All 114 ends under zero were chain paths between abutted tiles, which the top cannot pad. We kept the
structure and judged it again on the routed tile's views (6.5 fF clock pin, 180 to 215 ps of insertion
at SS). The middle tap of each half, a pair's width nearer its half buffer, came out 5 ps early, and
the tap sizing step gave it a BUFx10 in place of a BUFx16f, which brought it within 0.7 ps.

=================================  =====================  =====================
Figure (SS, estimated wires)       placed tile views      routed tile views
=================================  =====================  =====================
tile clock pins                    395 to 408 ps          208 to 209 ps
neighbour tiles                    9.0 ps                 0.6 ps
tile registers                     395 to 408 ps          394 to 397 ps
column registers (mean)            394 to 430 (401) ps    385 to 399 (392) ps
skew across the block              36 ps                  14 ps
worst hold at FF                   -11.9 ps (tile chain)  +10.0 ps
=================================  =====================  =====================

On extracted wires the final layout reads 118 to 123 ps at the tile pins, 303 to 309 ps at the tile
registers and 288 to 330 ps at the column's registers at SS (41 ps across the block), and sign-off's
clock check passed (port skew 6 ps against 33 ps, clock slew 26 ps against 60 ps). The balance is set
on placement estimates; extraction brought both branches down by about the same amount, so we did not
balance again after routing.
