Yushan-DDS integration notes
============================

The block ``yushan_dds`` is one slice of four on the controller chip, one per
deflector axis. These notes give what the chip needs to place, power, clock
and time it. The ports and registers are in the Yushan-DDS interface
specification, and the plan gives the floorplan and budgets behind the figures
here.

Outline and pins
----------------

=========================  ==========================================================
Item                       Value
=========================  ==========================================================
outline                    345.222 x 209.520 um, origin at the south-west corner
signal pins                all on the west edge, on M6, 117 pins
``core_clk`` pin           west edge at y = 105.168 um, the height of the middle channel
routing inside the block   M1 to M7; M8 and M9 carry only the block's power grid
supply pins                the M9 straps of ``VDD`` and ``VSS``
reserved M7 tracks         x = 0.016 + 0.192*i um over the whole outline, free of every
                           shape of the block, for the other slices' sample buses
=========================  ==========================================================

The reserved tracks are one M7 track in three. The chip's router may use them
over the block, and the block's abstract has no obstruction on them.

Clocks and resets
-----------------

``core_clk`` (1.5 GHz) and ``reg_clk`` (200 MHz) are asynchronous. Both
resets are asynchronous inputs, active low, synchronized inside the block,
with the minimum lengths given in the specification. Four slices released from
reset in the same ``core_clk`` cycle put out sample 0 in the same cycle, and a
``sync_in`` pulse given to all four in one cycle renumbers their samples alike,
whichever A or B slot it falls in.

The block's clock insertion from the ``core_clk`` pin to its registers and the
skew between them are in the timing views. The chip's tree should drive
``core_clk`` with the block's input transition in the views.

Scan
----

In shift mode (``scan_en`` and ``test_mode`` high, both clocks at 100 MHz)
the block has five chains. Chains 0 to 3 are in ``core_clk``: each runs
from ``scan_in`` through the twelve tiles in chain order, leaving each tile
through a lock-up latch, and then through a quarter of the top's own
``core_clk`` flip-flops (1,021 to 1,023) to ``scan_out``, about 14,050
flip-flops in all. Chain 4 holds the 84 ``reg_clk`` flip-flops. The flip-flops invert their data, so a chain of odd
length returns the complement of what was shifted in. The chain lengths are in
``build/yushan_dds/scan_chains.txt`` after a build.

The twelve stages of the block's synchronizers have an asynchronous clear and
no scan equivalent in the kit, so they are not on a chain.

Timing views
------------

Liberty views are given at SS, TT and FF, each written with only its own corner
loaded. The SRAMs' own Liberty is typical only at 0.7 V, so the block's
timing through them rests on a 10% derate and every figure that depends on
them is an estimate.

Hand-off files
--------------

``make handoff`` writes into ``build/handoff/`` the GDS, LEF, netlist,
extracted SPEF, Liberty at SS, TT and FF and the SDC of each mode, for the
tile and for the block.
