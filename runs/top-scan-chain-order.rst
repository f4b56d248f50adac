Top scan chains: the top's flops after the tiles
================================================

Our first stitching put a head of the top's core_clk flops ahead of ``u_tile_0`` and a tail after
``u_tile_11`` on each of the four core chains, with a lock-up latch between each head and the tile. The
first whole sign-off of the top found three faults in that order::

    FAIL  equiv   fail macros: 4 of 1380 macro inputs differ from the synthesised netlist:
                  u_tile_0/scan_in[0], u_tile_0/scan_in[1], u_tile_0/scan_in[2], u_tile_0/scan_in[3]
    FAIL  rtl     (the same four pins, and 45 registers undecided through scan_lockup_0..3)
    FAIL  structure  fail latch: 4 latches not listed under [[allow]] what = "latch": scan_lockup_0 ...

In functional mode the netlist drives each tile chain from its ``scan_in`` port, and the head changed
that, so the equivalence checks could not pair the tile's inputs. The latch into ``u_tile_0`` also gave
the half-period path that the functional timing had to except.

Each core chain now runs ``scan_in[c]`` through the twelve tiles as the netlist has it, then through a
tail of a quarter of the top's core_clk flops (one vertical stripe of the column, north part then south
part, each as a U) to ``scan_out[c]``. The only change of clock timing along a chain is from the tiles to
the top's flops, and each tile's ``scan_out`` already comes from its own lock-up latch, so the top needs
none. The reg_clk chain is unchanged.

=====================================  ===============  ===============
                                       head and tail    tail only
=====================================  ===============  ===============
core chain elements (chain 0)          1035             1033
lock-up latches at the top             4                0
u_tile_0 scan inputs as in netlist     no               yes
ends under 10 ps hold after routing    330              225
ECO delay buffers                      412              267
setup slack SS / hold FF (final)       +55.0 / +10.0    +70.7 / +3.9 ps
=====================================  ===============  ===============

Chain lengths are 1,021 to 1,023 top flops plus 12 tiles on the core chains and 84 flops on the
reg_clk chain. The list is ``build/yushan_dds/scan_chains.txt``, traced from the final layout. No scan
shift simulation has been run on the top's chains yet.
