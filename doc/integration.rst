Yushan-DDS integration notes
============================

The block ``yushan_dds`` is one synthesizer slice of the controller chip,
which places four of them, one per deflector axis. Each slice holds twelve
hard tiles (``yushan_tile``) in two abutted rows and, along its west edge, a
column of logic and three SRAMs. Its signals are routed on M1 to M6, and
only its supply grid uses M7 to M9. Its ports and registers are given in
the Yushan-DDS interface specification.

The figures below come from release 1.4, commit ``5e38539``, built from
a clean checkout by ``make signoff``: the whole sign-off runs T27 (tile) and
S23 (block), and the project's own checks O8 on those two layouts. Each table
names its run. Releases 1.2 to 1.4 changed the layout of 1.1 by ECOs that
kept every placed cell, the outline, the pins and the clock tree; release
1.4 only swapped cells to a higher threshold, off every port's path. The
outline, pins, supply and port windows below are those of release 1.1 (T17,
S11, O4), where a table names those runs.

Outline and pins
----------------

The outline is 345.222 x 209.52 um, with its origin at the south-west corner.
All 117 signal pins are on the west edge, on M6. Each pin is 0.128 um long,
from x = 0 to 0.128 um, and 0.032 um wide, centred on the y given below. Bus
bits rise from the south at a pitch of 0.128 um, except for two gaps of
0.896 um, between ``reg_wdata[12]`` and ``reg_wdata[13]`` and between
``reg_rdata[16]`` and ``reg_rdata[17]``. The positions are those of the
routed DEF that S11 read, and the abstract gives every pin exactly.

==========================  =====  =========  ===================
Pins                        Dir    Clock      y (um)
==========================  =====  =========  ===================
``sync_in``                 in     core_clk   44.496
``reg_clk``                 in     --         44.624
``reg_rst_n``               in     reg_clk    44.752
``reg_req``                 in     reg_clk    44.880
``reg_we``                  in     reg_clk    45.008
``reg_ack``                 out    reg_clk    45.136
``reg_addr[15:0]``          in     reg_clk    45.264 to 47.184
``reg_wdata[31:0]``         in     reg_clk    47.312 to 52.048
``reg_rdata[31:0]``         out    reg_clk    52.176 to 56.912
``core_clk``                in     --         105.168
``core_rst_n``              in     core_clk   105.296
``dac_valid``               out    core_clk   158.032
``dac_sample[15:0]``        out    core_clk   158.160 to 160.080
``scan_en``                 in     --         160.208
``test_mode``               in     --         160.336
``scan_in[4:0]``            in     both       160.464 to 160.976
``scan_out[4:0]``           out    both       161.104 to 161.616
==========================  =====  =========  ===================

Supply
------

``VDD`` and ``VSS`` are the block's M9 straps, which run over the full height
of the outline, and the chip connects to them on M9. M8 carries the block's
horizontal straps, 1.6 um wide every 5.4 um, which the abstract gives as
obstructions.

=====  =====  ======  ==========  ===================================
Pin    Layer  Straps  Width (um)  West edges (um)
=====  =====  ======  ==========  ===================================
VDD    M9     16      1.6         x = 3.8 + 21.6 k, k = 0 to 15
VSS    M9     16      1.6         x = 1.2 + 21.6 k, k = 0 to 15
=====  =====  ======  ==========  ===================================

The static IR drop may reach 3% of the supply on each rail, from the chip's
supply to any cell. The tile and the top's grid each take a share, measured
from ideal supplies at their own supply pins (the tile's M6 straps and the
block's M9 straps), and the rest is left for the chip's grid down to the
block's straps. The drops are at TT (0.7 V) in the workload run, with every
tone running.

=====  ===========  ===========  ====================  =========================
Rail   Tile (T17)   Top (S11)    Block (O4)            Left for the chip
=====  ===========  ===========  ====================  =========================
VDD    0.810%       1.127%       1.937%                1.063% (7.4 mV)
VSS    0.717%       1.098%       1.815%                1.185% (8.3 mV)
=====  ===========  ===========  ====================  =========================

The block's figure is the project's own sum of the two reports (O4). The
block draws 247.3 mW in the same run (S11), about 353 mA at 0.7 V, and 244.2 mW
in release 1.4 (S23), about 349 mA. Both are estimates (see Known limits).

Reserved M7 tracks
------------------

One M7 track in three is kept free over the whole outline for the chip: the
tracks at x = 0.016 + 0.192 i um, i = 0 to 1797, that is every third track
of the 0.064 um M7 grid, over the full height. The block's own M7 wires and
straps use only the other two tracks of each three, and the block's only M7
shapes are its supply straps and their vias. The abstract leaves each
reserved track open, with the M7 minimum spacing on both sides, and blocks
the rest of M7.

The chip routes the other slices' sample buses on these tracks (see The four
slices). A wire on a reserved track must be a straight north-south wire of
the minimum M7 width (0.032 um), centred on the track, that enters and leaves
at the north and south edges. The block's wires on the neighbouring tracks
sit at the minimum spacing from such a wire, so a wider wire, a jog or a via
over the outline does not fit.

The chip may put switching buses on every reserved track at minimum
spacing. The block's signals and clock stop at M6, so its only neighbours on
M7 are its quiet supply straps, and the chip's wires couple only to block
nets below them, mostly at the column's east edge and over the row turn. We
extracted the final layout with a minimum-width wire on all 1,798 tracks and
timed both levels flat with each coupling grounded at a Miller factor of 2
for setup at SS, and of 0 and of 2 for hold at FF (``make check-coupling``,
O8, ``runs/top-m7-coupling.rst``). The wires couple to 151 block nets with
92.6 fF in all, none of them a clock net. No path fails, setup loses at most
15.1 ps in the functional mode (the row turn's inputs of ``u_tile_6``) and
15.6 ps on a scan path in the shift mode, hold loses 0.9 ps, and no
register's clock moves by more than 3 ps. The analysis leaves out the
switching direction along a path, glitch noise, the tiles' own wires under
the tracks and the other slices' real drivers and timing windows.

The project's own check of the reservation (``make check-m7``) reads the
routed DEF and the GDS. On the layout of S11 it found none of the 39,776 M7
shapes on a reserved track, none of them a signal wire, and the closest at
the minimum spacing of 0.032 um (O4).

Clocks
------

``core_clk`` (1.5 GHz) enters at y = 105.168 um and ``reg_clk`` (200 MHz) at
y = 44.624 um, both on M6 on the west edge. The two clocks are asynchronous.
The block crosses between them by a handshake of its own, so the chip needs
no relation between them. Inside the block ``core_clk`` runs east along the
middle channel to the tiles' clock pins on their south edges, and the top's
own registers are delayed to arrive with the tiles' registers.

======  ======================  ======================  ======================
Corner  ``core_clk``, block     ``core_clk``, tile      ``reg_clk``, block
        pin to the top's        pin to the tile's       pin to its
        registers (S11)         registers (T17)         registers (S11)
======  ======================  ======================  ======================
SS      382.3 ps                184.0 ps                85.9 ps
TT      279.2 ps                133.4 ps                62.6 ps
FF      221.4 ps                106.0 ps                50.0 ps
======  ======================  ======================  ======================

Each figure is the mean arrival at the registers, midway between the early
and the late arrival with 5% on-chip variation, with the clock pin driven by
``BUFx4_ASAP7_75t_R``. The sign-off gives a clock skew of 14.9 ps over the
top's registers, and the registers at the ports lie within 6.5 ps of the
mean (S11). In the project's flat timer sessions (O4), with both levels read
together, the clock reaches the tiles' clock pins 186.2 to 190.0 ps after the
block's pin at SS (140.9 to 145.3 ps at TT, 115.4 to 120.6 ps at FF), the
skew over all 56,199 registers of the block is 40.1 ps at SS, and the latest
register is clocked 388.1 ps after the block's pin.

The port budgets below count from the mean arrival at the block's
registers, not from the clock pin. The chip's registers that talk to a slice
should therefore see their clock edge when the slice's registers do, and the
chip's tree drives each slice's clock pin earlier than those registers by the
insertion in the table. The block's Liberty views carry the same insertion as
the minimum and maximum clock tree path of each clock pin, for the chip's
tree builder. The block's constraints put a clock uncertainty of 20 ps for
setup and 8 ps for hold on ``core_clk``, and 150 ps and 8 ps on ``reg_clk``.

Port budgets
------------

An input delay is the time that the chip takes outside the block, from the
clock edge at the block's registers to the data at the pin, and the block
meets setup in the rest of the period. An output delay is the time that the
chip needs after the pin, so ``dac_sample`` settles at the pin at least
267 ps, plus the clock uncertainty, before the next edge at the block's
registers. A minimum of 0 means that an input must hold until the edge
at the block's registers, and that an output changes only after it.

=======================================================  =========  ================  =================
Ports                                                    Clock      Input max / min   Output max / min
=======================================================  =========  ================  =================
``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``     reg_clk    2,250 / 0 ps      --
``reg_ack``, ``reg_rdata``                               reg_clk    --                2,250 / 0 ps
``sync_in``                                              core_clk   333 / 0 ps        --
``core_rst_n``, release (rising)                         core_clk   333 / 0 ps        --
``reg_rst_n``, release (rising)                          reg_clk    2,250 / 0 ps      --
``dac_sample``, ``dac_valid``                            core_clk   --                267 / 0 ps
``scan_en``, ``test_mode``, ``scan_in[3:0]``             core_clk   T / 10, 0         --
``scan_out[3:0]``                                        core_clk   --                T / 10, 0
``scan_in[4]``, ``scan_out[4]``                          reg_clk    T / 10, 0         T / 10, 0
=======================================================  =========  ================  =================

The functional ports keep their budgets in both modes. The scan and test
ports take a tenth of their clock's period T, which is 66.7 ps on
``core_clk`` and 500 ps on ``reg_clk`` in functional mode, and 1 ns on both
clocks in shift mode, where ``scan_en`` and ``test_mode`` are held at 1 and
have no budget. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every
output drives 5 fF.

The release of each reset has the budget of the other inputs of its clock,
and is checked for recovery and removal at its synchronizer (see Resets). The
assertion has no budget.

Constraints and hand-off files
------------------------------

The block's constraints have two modes.

=====  ===========  =============  ===========  =======  ==========================
Mode   ``scan_en``  ``test_mode``  core_clk     reg_clk  Hand-off file
=====  ===========  =============  ===========  =======  ==========================
func   0            0              666.667 ps   5 ns     ``yushan_dds_func.sdc``
shift  1            1              10 ns        10 ns    ``yushan_dds_shift.sdc``
=====  ===========  =============  ===========  =======  ==========================

``make handoff`` writes both into ``build/handoff/yushan_dds/``, beside the
GDS, the abstract (LEF), the routed netlist, the extracted SPEF, the Liberty
views at SS, TT and FF and a MANIFEST, which lists every file with its size
and checksum. The tile's views are in ``build/handoff/yushan_tile/``, because
the block's netlist and SPEF name the twelve tile instances. In the
constraints each port delay refers to one register clock pin of the block,
the one whose arrival lies nearest the mean at every corner. The files source
nothing outside the folder, and a comment beside each delay gives the
project's formula and the pin's arrival at each corner. A chip that times the
block by its Liberty views has no such pin, and adds the tabled arrival at
each corner to the port delays itself.

The block's views keep the arcs at ``scan_in[3:0]`` in both modes, since one
view serves both, so a chip that times the block by its views sets a false
path through those pins in its functional mode, as the block's constraints
do inside. Beside the resets' bounds (see Resets), the functional mode has
two exceptions: a false path through the tiles' scan inputs, and one for the
release's paths through the reset synchronizers' scan bypass. A tile's Liberty view keeps the arc from ``scan_in``, which case
analysis on ``scan_en`` cannot reach, and the tile's equivalence check, run
with ``scan_en`` at 0, shows that no register takes ``scan_in`` in that mode.

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer in their own domain. Their minimum lengths are given in
the interface specification, section Resets: 32 ``core_clk`` cycles for
``core_rst_n`` and 4 ``reg_clk`` cycles for ``reg_rst_n``. Either reset may
come alone at any time, with the outcomes that section gives for an access in
progress. ``dac_valid``, ``dac_sample``, ``reg_ack`` and ``reg_rdata`` come
straight from registers and change only on a rising edge of their own clock,
also when a reset is asserted. They run on for a few edges after the pin
falls and are low from the edge that the interface specification gives
(Outputs during a reset), counting one edge more than its table for the
layout: the fourth ``core_clk`` edge for ``dac_valid`` and ``dac_sample``, the
fourth ``reg_clk`` edge for ``reg_ack``. Both clocks must therefore run during
either reset.

Four slices start together only when each takes the release of
``core_rst_n`` at the same ``core_clk`` edge. The chip therefore releases it
from one ``core_clk`` register for all four, as it drives ``sync_in``, and
the release must reach each slice's pin between 0 and 333 ps after the
``core_clk`` edge at that slice's registers. The block's constraints time
the release against that window, with recovery and removal at the clear and
set pins of the core reset synchronizer, in both modes, and the block's
views and hand-off constraints carry the same checks. The routed block meets
them with the delay buffers that the flow put on the reset's input. Released
so, a slice leaves reset at a known edge, and its first ``dac_valid`` follows
``FIRST_SAMPLE_LATENCY`` cycles later.

``reg_rst_n`` is released from a ``reg_clk`` register of the host, within the
register port's window of 0 to 2.25 ns, and is checked in the same way
against ``reg_clk``. Each reset also clears the first stage of the other
domain's three-stage ready synchronizer, and its release frees that stage,
so that crossing has only a loose bound.

The assertion of either reset may come at any time. It passes the
synchronizers' clear and set pins at once and reaches only registers that
take it as the first stage of a synchronizer, so the block bounds those
paths by two periods of the receiving clock after the reset's budget, with
no hold check. The views give these bounds as setup arcs at the reset pins,
and the chip need not time the assertion against a clock. The reset windows
of release 1.1 are unchanged in 1.2, 1.3 and 1.4.

Software sees the resets through the register port. The staging registers
(``SEG_WORD0`` to ``SEG_WORD3``, ``GAIN_INDEX``, ``GAIN_WDATA_LO`` and
``GAIN_WDATA_HI``) have no reset and keep what software last wrote through
either reset or both, so a ``SEG_PUSH`` or ``GAIN_WRITE`` that the register
port sends again after a core reset pushes the same segment or writes the same
table word. They are unknown after power-up, and software must write all seven
before its first ``SEG_PUSH`` or ``GAIN_WRITE``. A core reset empties the
segment queue and stops every tone, while the efficiency table keeps its
words. After a core reset software reads STATUS and pushes again the segments
that are missing, because a push carried out before the reset was lost with
the queue, and one that the port sent again is in the queue once. A register
reset alone may drop an access that the core had not seen, which software
finds in the same way or by reading the table word back (interface
specification, section Registers).

A segment that the port pushes again keeps the start sample that software
wrote for the count before the reset, while the count restarts at 0. Software
that pushes far ahead across a possible core reset reads STATUS after it: a
start far ahead of the new count waits at the head of the queue, and a second
core reset after the push's acknowledge empties the queue with nothing sent
again. The bench run ``far_start`` (``make check-far-start``) holds both
cases against the model, with a start 6,000 samples ahead and three pushes
waiting behind it.

Release 1.2 cleared the staging registers on a core reset, so an access sent
again after the reset carried zeros. The bench run ``reset_sweep`` pushes and
writes the table across each reset at 28 points, and ``make
check-staging-bench`` shows that the run fails on the RTL of 1.2.

Scan
----

Shift runs with ``scan_en`` and ``test_mode`` at 1 and both clocks at
100 MHz. ``scan_en`` selects each flip-flop's scan input and holds every
clock gate open. ``test_mode`` bypasses the two reset synchronizers, so that
``core_rst_n`` and ``reg_rst_n`` drive the block's reset logic straight from
the pins. Both must be 0 in functional mode.

The block has five chains, traced from the layouts that T17 and S11 read:

=====  ========  ===================  =======  ==========  ============  ============
Chain  Clock     Flip-flops in each   Lock-up  Top's       Length        ``scan_out``
                 tile                 latches  flip-flops  (flip-flops)  inverted
=====  ========  ===================  =======  ==========  ============  ============
0      core_clk  1,085                12       1,021       14,041        yes
1      core_clk  1,086                12       1,023       14,055        yes
2      core_clk  1,085                12       1,022       14,042        no
3      core_clk  1,086                12       1,023       14,055        yes
4      reg_clk   --                   0        84          84            no
=====  ========  ===================  =======  ==========  ============  ============

Core chain ``c`` runs from ``scan_in[c]`` through chain ``c`` of
``u_tile_0`` to ``u_tile_11`` in that order, then through a quarter of the
top's own ``core_clk`` flip-flops to ``scan_out[c]``. In each tile the chain
leaves through a lock-up latch (``scan_lockup_0`` to ``scan_lockup_3``) on the
tile's register tree, which opens at the falling edge. The hop to the next
tile therefore has half a period and takes no shift cycle, so a chain's
length in shift cycles is its number of flip-flops. The top has no lock-up
latch of its own. The kit's scan flip-flops invert their data, and a chain
marked inverted returns the complement of what was shifted in.

The order of every element is in ``build/yushan_dds/scan_chains.txt``, with
each tile as one element, and the order inside a tile in
``build/yushan_tile/scan_chains.txt``. Both are traced from the final
layouts. In O4 the own scan check traced the same five chains through the
block's netlist, with every one of its 56,277 scan flip-flops on a chain, and
shifted data through the tile's four chains and the block's five chains in
simulation.

The fourteen synchronizer flip-flops, two in each of the two reset
synchronizers and of the request and acknowledge synchronizers, and three in
each of the two ready synchronizers, are on no chain, because they are the
kit's flip-flop with an asynchronous clear, which has no scan twin. The
spare flip-flops are on no chain either: their scan enable and scan input
are tied low.

The four slices
---------------

Each slice puts out its samples on ``dac_sample[15:0]`` and ``dac_valid`` at
y = 158.032 to 160.080 um on its west edge, timed on its own ``core_clk``
with the 267 ps output budget. A sample bus that crosses another slice on its
way to the DAC serializers runs over it on the reserved M7 tracks, north to
south. Each bus is 17 wires, so the other three slices' buses take 51 of the
1,798 reserved tracks.

Four slices released from reset at the same ``core_clk`` edge put out sample
0 in the same cycle, ``FIRST_SAMPLE_LATENCY`` (36) cycles later. A
``sync_in`` pulse given to all four in one cycle renumbers their samples
alike, whichever A or B slot it falls in, and the new sample 0 comes
``SYNC_LATENCY`` (32) cycles after it (interface specification, sections
Sample output and Sample count and sync_in). The four buses then change in
the same cycle.

The 1.6 GHz grade
-----------------

Grade G16 serves a serializer at 800 MS/s with ``core_clk`` at 1.6 GHz
(625 ps). It drops into the place of the 1.5 GHz block: the same outline,
pins, pin order, layers, supply straps, reserved M7 tracks and ports, the
same function in cycles at every port, and the same ``FIRST_SAMPLE_LATENCY``,
``SYNC_LATENCY`` and chain latency. The tile and the top are laid out anew
at 625 ps, so their netlists, parasitics, GDS and timing views are the
grade's own. What changes for the chip:

=======================================  ===================  =======================
Item                                     1.5 GHz              G16
=======================================  ===================  =======================
``core_clk`` period                      666.667 ps           625 ps
``sync_in`` input, max / min             333 / 0 ps           312.5 / 0 ps
``core_rst_n`` release, max / min        333 / 0 ps           312.5 / 0 ps
``dac_sample``, ``dac_valid``, output    267 / 0 ps           250 / 0 ps
scan ports on ``core_clk``, func         66.7 ps              62.5 ps
constraints                              ``*_func.sdc``       ``*_g16_func.sdc``
hand-off folder                          ``build/handoff``    ``build/handoff_g16``
=======================================  ===================  =======================

The register port, the shift mode and the uncertainties are the same. ``make
handoff-g16`` writes the grade's views, with a MANIFEST of their own, into
``build/handoff_g16/yushan_dds/`` and ``build/handoff_g16/yushan_tile/``;
the file names inside are those of the 1.5 GHz folders, and a chip must
take every view of one grade from one folder. The grade's power on the
workload is higher (see ``doc/release.rst``), and the supply grid and its
pins are unchanged.

Known limits
------------

- The three SRAMs (``fakeram_256x128``, ``fakeram_256x64`` and
  ``fakeregfile_128x64``) are the ASAP7 platform's, with a typical Liberty
  view only (0.7 V, 25 C). At SS and FF the block is timed through that view
  with a 10% derate, so every slack and every arc of the block's views that
  passes an SRAM is an estimate. Their GDS cells are empty.
- The power (244.2 mW, S23) counts each tile at its own run's figure and each
  SRAM at an assumed 3 mW. It is an estimate, and so are the IR drops that
  rest on it.
- The tile's Liberty views lie within 6.9 ps of flat extracted timing at
  every tile pin, and the block's within 1.0 ps at every timed port, both in
  both modes (O4). The block's views reach that because their tables were
  fitted to the block's own timing at the specification's port driver and
  load (``runs/top-block-views.rst``).
- The coupling from the reserved M7 tracks was timed with one Miller factor
  for a whole path, without glitch noise and without the tiles' interior
  (Reserved M7 tracks).
- The block's Liberty views leave out the exceptions that name ``-through``
  or ``-to`` points. Among them are the resets' maximum-delay bounds, so the
  setup arcs at ``core_rst_n`` and ``reg_rst_n`` count the capture clock's
  latency and are optimistic: the chip must bound those paths itself. The
  hand-off MANIFEST says so, and ``make handoff`` reports the block views'
  differences from flat timing at every port.
- Capture (``scan_en`` at 0 and ``test_mode`` at 1) has no mode of its own.
  Its register paths are those of the functional mode, and the reset pins'
  paths through the synchronizer bypass are timed only in shift mode, at
  10 ns.
