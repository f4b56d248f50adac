Top hold ECO after detailed routing
===================================

Global route repaired hold to 8 ps at FF on estimated wires, but on extracted wires after detailed
routing the clock tree came out about 40 ps earlier at FF, and some ends missed hold::

    route: SS worst hold slack -23.4 ps, hold TNS -85.7 ps
    route: FF worst hold slack -23.7 ps, hold TNS -167.7 ps
    -23.7 u_scheduler.u_queue.u_memory.u_macro/wd_in[1]
    -23.4 u_reg_file.gain_rdata_hi[16]$_DFF_P_/SI     (first flop after scan_in[2])

The misses were the scan inputs' first flops (input delay -min 0 against the register nearest the mean
arrival, with no common clock path to credit), the segment queue's data pins (50 ps hold in a typical
view under 10% derate) and SI pins with a few ps of slack. A scripted ECO stage on the routed database
(``flow/top/eco.tcl``) extracts, puts a chain of BUFx2 cells in front of each end under 10 ps of hold
slack at either corner (if its setup slack allows), reroutes the touched nets incrementally and repeats.

=====================  =============  =============
Extracted wires        after route    after ECO
=====================  =============  =============
hold slack, SS         -23.7 ps       +12.5 ps
hold slack, FF         -20.0 ps       +10.0 ps
setup slack, SS        +55.0 ps       +55.0 ps
delay buffers          0              412
router violations      0              0
=====================  =============  =============

Three rounds were needed (330, then 44, then no ends). One run of the stage counted 706 ends, among
them tile chain inputs at -51 ps, and then failed in global route (GRT-0232). It ran while the tile's
views were being rewritten, and the same inputs gave 351 ends again afterwards, so we take it as an
inconsistent read of the tile's views, not proven.
