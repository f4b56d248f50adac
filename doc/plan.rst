Yushan-DDS implementation plan
==============================

Yushan-DDS is one synthesizer slice of a neutral-atom tweezer controller. It
sums 120 tones into one signed 16-bit sample every two cycles of a 1.5 GHz
core clock, for a 750 MS/s DAC serializer. The slice is twelve copies of one
hard tile (``yushan_tile``) in a chain, and a top level (``yushan_dds``) that
holds the register port, the segment queue and sequencer, the tone mirror and
refresh, the efficiency table and the output stage. The ports, registers and
rules seen from outside are in the Yushan-DDS interface specification. This
note gives the implementation: the pipelines, the floorplan, the clock and
power plans, and the budgets behind them.

RTL freeze
----------

The RTL was frozen at commit ``ec3f0e8`` ("Bench: answer the mutant
survivors, check the output start after reset"). From there on the bench
covered 99.1% of the top's lines and 97.8% of its branches, and the tile
signed off on this RTL. A later RTL change needs a reason from a report, a
review or a failing test, written in its commit message and in ``runs/``. One
such change followed before release 1.1, whose ``rtl/`` is that of ``c12ad66``.
``c12ad66`` makes the
queue accept a push in the cycle of a take from a full queue, as design
review row F8 and the interface specification give, after a probe of the
``queue_race`` run showed the push dropped (``runs/top-queue-full-push.rst``).

Release 1.2 changes the reset crossings, for the reasons that design review
rows V1, V2 and V4 give, and release 1.3 keeps the staging registers through
a core reset (row W8). Both changes are made on the routed layout of the
release before them, so ``rtl/`` and ``tb/`` hold the RTL and bench of the
newest release, the one that the released layout implements. Release 1.4
changes no RTL. The RTL of an
earlier release, from which make rebuilds that release's base layout, is
derived from ``rtl/`` by the patches ``eco/to_release_1_2.patch`` and then
``eco/to_release_1_1.patch`` (``make release-src`` writes both copies under
``build/src``). Release 1.2 made these changes to the RTL of 1.1:

- Each ready synchronizer has three stages, and the other domain's raw
  reset clears only the first (``yushan_clear_sync``). In 1.1 it cleared both
  stages of a two-stage synchronizer, and the second stage's output, which
  could fall at any point of its clock's cycle, fed the accept logic (V1).
- ``dac_valid`` and ``reg_ack`` come straight from registers. In 1.1 the
  synchronized reset gated them, so they fell at the moment a reset was
  asserted, without regard to their clocks (V2).
- The register port's reset comes from two register stages after the
  ``reg_clk`` reset synchronizer, as the core's does, so that no register
  output that a reset's assertion reaches combinationally feeds logic or a
  port. The own reset-domain check proves that on each level's final
  netlist, which covers the assertion's bound (V4).

Release 1.3 takes the core reset off the staging registers (SEG_WORD0 to
SEG_WORD3, GAIN_INDEX and GAIN_WDATA_LO/HI), which 1.2 cleared. A SEG_PUSH or
GAIN_WRITE that the register port sent again after a core reset then pushed
an all-zero segment or wrote a zero gain word (W8). Their clock gates no
longer open in reset, and their data no longer passes through the reset.

Release 1.6 makes staging busy (STATUS bit 11) rise in the cycle of the
take. In 1.5.1 the register followed the group marks only, which are set two
cycles after the take, so for up to two cycles after the take had lowered
the queue level STATUS showed neither the level nor staging busy, and
software that synced on a STATUS of 0 could sync while the segment was staged
(row Z16). The register now also takes ``set_valid`` and the take. Release
1.6's change is made on both grades' routed 1.5.1 tops, and
``eco/to_release_1_5_1.patch`` takes ``rtl/`` back to 1.5.1 before the two
older patches.

Release
-------

Release 1.6 is commit ``3c7f200``. Staging busy rises with the take, by a
functional ECO on both grades' routed 1.5.1 tops (Release 1.6 by functional
ECO), and both grades are signed off from clean checkouts (T30, S31 and O11
at 1.5 GHz, GT7, GS7 and GO5 in G16). Release 1.5.1 is commit ``767bce5``.
Both grades are signed off from one clean checkout: the 1.5 GHz grade with release 1.4's layouts and G16 with
release 1.5's, each rebuilt bit for bit, on a bench whose phase sweep
covers the register access at both clocks and whose monitor follows the
interface specification's reset window (design review, rows Z8 and Z9).
Release 1.5 is commit ``d36e740``. It added the 1.6 GHz grade G16 (Speed
grade G16), laid out anew at 625 ps from the same RTL, and rebuilt release
1.4 bit for bit as the 1.5 GHz grade. ``doc/release.rst`` gives the runs.

Release 1.4 is commit ``5e38539``: release 1.3's routed layouts with cells
swapped to a higher threshold where the slack allows (Power recovery). Built
from a clean checkout with ``make signoff SIGNOFF_FLAGS=--release``, which
rebuilds releases 1.1, 1.2 and 1.3 bit for bit first, both levels passed the
sign-off command with the release bars and their ``[frozen]`` sections
(runs T27 and S23), and all items of the project's own checks passed (run
O8). The block's power fell from 247.3 to 244.2 mW, short of the 10% aimed
at, which ``signoff/pending`` lists. Release 1.3 is commit ``45fd274`` (T23,
S18, O7), release 1.2 ``4adf0e3`` (T20, S14, O5) and release 1.1
``53c7efb`` (T17, S11, O4). Power, IR drop and the SRAM paths rest on the
SRAMs' typical-only views and 3 mW assumed for each, so they are estimates.
``doc/release.rst`` lists the runs, the ECOs' figures and the hand-off
files.

Data flow
---------

The top sends one beat on the 48-bit update bus and a zero partial sum into
``u_tile_0`` every cycle. Each cycle is one half-sample slot, A then B. Every
tile adds the products of its tones of that half to the slot's sum and passes
sum and beat on after ``CHAIN_LATENCY`` cycles. The chain runs east along the
lower row, turns at the east end, and comes back west along the upper row to
the top, where the output stage adds the A and B sums of a sample, rounds and
saturates it.

Tone updates travel on the bus with the slot they belong to, so a beat sent in
a slot of sample ``s`` reaches every tile together with that slot and takes
effect at sample ``s + UPDATE_DELAY`` in every tile. This is what keeps the
twelve tiles in step without any global timing signal.

Size
----

The first synthesis of the tile at the planned four lanes gave 15,144 cells
(SS libraries, 3,042 flip-flops), well below the planned 24,000. Five lanes,
the largest size the requirements accept, come nearest: 19,480 cells, 4,342
flip-flops and 75 clock gates in a trial synthesis. We therefore build
``LANES = 5``, so the slice carries 120 tones and each tile 10. The tile is
not padded to reach the planned size; its outline is sized from its own scan
netlist instead (see Floorplan). The scheduler of the top came to 13,962 cells
with its three SRAMs in a trial synthesis.

Arithmetic
----------

The quarter wave is evaluated on 32 segments (``SEGMENT_BITS = 5``), so the
offset ``d`` has 9 bits, plus one segment that holds ``u = 16384`` alone. C0
is 20 bits, C1 16 bits and C2 9 bits, all signed, with C1 never negative and
C2 never positive. The shifts are ``C1_SHIFT = 9``, ``C2_SHIFT = 7``,
``DD_SHIFT = 9`` and ``OUT_SHIFT = 4``. This keeps the multipliers small: C1
times ``d`` is 16 by 9 bits, and C2 times the truncated square is 9 by 9 bits.
The accumulator stays within 20 bits.

The generator fits each segment by least squares on the exact basis 1, ``d``
and ``floor(d*d/512)``, then searches small integer changes of the three
coefficients and keeps the set with the smallest worst error over the
segment. It refuses to write the package unless every one of the 65,536
phases is within one LSB of ``round(32767*sin(2*pi*p/65536))``. The worst
error is 1 LSB, reached by 1,276 phases (638 high, 638 low), and the worst
error before the output rounding is 0.153 LSB.

The largest scaled amplitude is 65,534, so the largest product is
``+-131,064``. 120 tones in phase sum to ``+-15,727,680``, inside 25 bits, so
the sum never wraps and the output saturates only when tones add to more than
full scale.

Tile pipeline
-------------

Each lane starts one of its two tones in every cycle, the A tone when the
slot at the west register is an A slot, so every evaluator, multiplier and
adder runs at the full clock rate. Cycle 0 is the cycle a tone's phase is
read, and the slot it belongs to is in the west register in cycle 10.

=====  ==================================================================
Cycle  Work
=====  ==================================================================
0      select tone A or B, read ``phase[31:16]`` and the active bit; on B
       cycles both tones step (phase, frequency) or load from staging
1      fold: ``u = q[0] ? 16384 - x : x``
2      C1 lookup, ``d*d`` in two parts
3      square shifted, C2 lookup, ``C1*d`` in two parts
4      linear term shifted, C0 lookup with the rounding constant, ``C2*dd``
5      quadratic term shifted, base plus linear term
6      magnitude, amplitude given the quadrant's sign
7      three partial products of magnitude and signed amplitude
8      sum, rounding half up to 18 bits, active bit of cycle 8
9      local sum of the lanes, each product zeroed by its own delayed bit
10     west register holds the slot, east register gets the sum
=====  ==================================================================

An APPLY or AMP beat is decoded one cycle behind the west register. The tone
state loads at the end of west cycle ``2s+3`` for a beat in sample ``s``, when
sample ``s+6`` has already read the old state, so ``UPDATE_DELAY = 7``. The
amplitude is read six cycles after the phase and is held in a second register
until its own sample comes. Two amplitude updates of one tone must be at least
four samples apart, which the busy time and the refresh round keep by a wide
margin. A REPORT in sample ``s`` carries the frequency of sample ``s + 5``.

The chain stage is two registers, west and east, so ``CHAIN_LATENCY = 2`` in
every tile, and the chain paths between tiles run from an east register to
the next tile's west register with nothing in between. Only the beat kind
fields of the chain registers take the tile reset directly. The lanes take a
registered copy, so the reset's fan-out has a whole cycle.

Each tone has seven clock gates (state, staging, amplitude) and each lane one
more for its pipeline, which closes only while both tones and every carried
active bit are 0.

Sequencer decisions
-------------------

The first plan had three faults in segment timing, which we fixed before any
RTL was written (design review, rows S1 to S3):

- A broadcast APPLY moved every pending tone, including tones staged for a
  later start sample. Each staged segment now carries a 10-bit group tag, the
  low bits of its effective start ``S'``, in the spare bits of FREQ and PHASE,
  and an APPLY moves only the tones of its own tag.
- A segment could be staged any time ahead, leaving its tone busy, and so
  without gain refresh, for as long as that. A segment is now taken only
  within ``LEAD_WINDOW`` (512) samples of its start.
- A late segment waited for another segment's APPLY, which might never come.
  It now gets its own start ``S' = n + LATE_LEAD`` and its own APPLY.

The tags are unique among staged groups because every staged ``S'`` lies
between ``n + LATE_LEAD`` and ``n + LEAD_WINDOW``, which spans less than 1,024
samples. The sequencer keeps one mark for each of the 1,024 tags and sends the
APPLY of a tag in its own sample, so a group never waits for another and
starts one sample apart all meet their samples. Staging takes two samples per
segment, so the window of 512 samples covers a full queue of 256 segments,
and 120 segments on one start need ``2*119 + LATE_LEAD`` samples of lead.

The sequencer decides only in A slots, and only when the previous segment has
at most its last beat left. Staging then keeps four beats in every two
samples when no APPLY is due. An APPLY takes at most one A slot per sample, so
the four beats of a segment taken in sample ``n`` are sent by the end of
sample ``n + 3``, and ``LATE_LEAD = UPDATE_DELAY + 4`` places a late segment's
APPLY after its STAGE beat.

Floorplan
---------

The floorplan follows the data flow. The tiles stand in two abutted rows of
six. The lower row (``u_tile_0`` to ``u_tile_5``) is mirrored about the x axis
and the upper row (``u_tile_6`` to ``u_tile_11``) about the y axis, so both
rows face their south edges, with clock, reset and scan pins, into one middle
channel. The chain enters each tile on its west edge and leaves on its east
edge around a horizontal spine at mid-height, so each chain path between two
tiles is a few microns of wire between abutted pins. The turn from
``u_tile_5`` to ``u_tile_6`` runs on M5 in an east strip that is free of
cells.

The top's logic and SRAMs form a column on the west edge. The SRAMs stand in
one stack along the west edge with their M4 pins facing the logic. From the
south, the segment queue, the efficiency table and the tone mirror sit beside
the sequencer and refresh, which serve them and ``u_tile_0``. The return
register and the output stage sit above them, beside ``u_tile_11``.

.. image:: images/yushan_tile.png
   :width: 200
   :alt: The routed tile: lanes above and below the chain spine, chain pins on the west and east edges, clock and scan pins at the south edge

Sizes of the floorplan
^^^^^^^^^^^^^^^^^^^^^^

The tile is sized from its own scan netlist: 2,940 um2 of cells after
synthesis, 3,257 um2 with scan flip-flops, at 70% utilization and a height of
about twice the width gives a core of 48.384 x 97.2 um and a die of
50.112 x 99.36 um on the row and track grid. Placement reached 70.5%, and the
clock tree, hold repair and fill took the routed tile to 75.4%.

The top's column is sized the same way from the top's scan netlist and its
SRAMs: 2,709 um2 of cells and 2,388 um2 of SRAM at 62% give a column of
39.312 um over the full height of 209.52 um (61.9%; placement reached
64.0%). With six tiles of 50.112 um, the 9.72 um channel and the 5.022 um east
strip, the block is 345.222 x 209.52 um.

=====================  ==================  =================================
Item                   Size                Rule
=====================  ==================  =================================
tile                   50.112 x 99.36 um   70% from the scan netlist
west column            39.312 um wide      62% of the top's cells and SRAMs
middle channel         9.72 um             at most 10 um
east strip             5.022 um            at least 5 um, no cells
segment queue          y 0 to 84 um        SRAM stack from the south
efficiency table       y 86.4 to 128.4 um
tone mirror            y 131.76 to 165.36
=====================  ==================  =================================

The chain pins sit on M4 around the tile's spine, and each east pin lies at
exactly the height of its west partner, so the pins of abutted tiles meet and
the flow joins them by a stub on the pins' layer. All 117 block pins are on
the west edge on M6, beside the SRAMs above their obstructions, with
``core_clk`` at the channel's height (y = 105.168 um).

The top routes its signals and its clock on M2 to M6, and M7 carries only
the supply grid. We read the requirements' M7 as the top's highest routing
layer; M8 and M9 carry only the grid's straps, as in 1.0. Every free M7 track lies beside one that the chip reserves
for the other slices' sample buses, and with switching wires on all the
reserved tracks the 1.0 layout's M7 nets, the column's clock tree among
them, lost up to 54 ps of setup and 14 ps of hold
(``runs/top-m7-coupling.rst``). Without them the column still routes with
no violation, and the block's worst setup path at sign-off is +36.0 ps (S10),
against +45.3 ps in 1.0, in the efficiency table's gain multiply.

Clocks
------

``core_clk`` enters at mid-height of the west edge, at the height of the
middle channel. The top's tree runs east along the channel with one tap for
each facing pair of tiles, and the top's own registers and SRAMs hang on a
branch of their own. Each tile has its own tree from its south-edge clock pin.

=============================  ============  =====================================
Budget                         Limit         Plan
=============================  ============  =====================================
insertion inside a tile        380 ps        tree from the south pin, M5 trunk
skew inside a tile             60 ps         the tile's tree builder, bounded
skew across the block          120 ps        balanced channel trunk
root to any flip-flop          650 ps        about 220 ps of top insertion plus the tile's
=============================  ============  =====================================

Each tile's tree has 205 buffers of the first threshold in seven levels, with
the clock wires on M5. Its 75 clock gates sit between the tree and their
registers, and every gated branch lies within 6 ps of the ungated mean. The
top's tree follows the plan: a root buffer east of the SRAM stack drives the
column's branch and a trunk along the channel with one tap for each facing
pair of tiles. The column's branch is delayed until its registers arrive with
the tiles' registers, and the SRAM clock pins hang on the column's register
tree.

The routed tree, from the project's own clock check on the final layouts
(run O5 on release 1.2, every register of the block in one flat timer
session for each corner; the ECO kept the tree of 1.1):

=============================  ============  ==========  ==========  ==========
Figure                         Limit         SS          TT          FF
=============================  ============  ==========  ==========  ==========
insertion inside a tile        380 ps        174.3 ps    127.5 ps    102.9 ps
skew inside a tile             60 ps         11.1 ps     8.2 ps      8.2 ps
skew across the block          120 ps        40.1 ps     25.8 ps     18.6 ps
root to any flip-flop          650 ps        388.2 ps    286.0 ps    228.5 ps
=============================  ============  ==========  ==========  ==========

Each figure is the worst over the twelve tiles or the block. Insertion counts
from the tile's clock pin to its registers, midway between the early and the
late arrival.

In the top, the tree builder makes the column's tree with the tiles and SRAMs
taken off the clock net. A root buffer then drives the column's branch and
the channel trunk. The column's branch has seven delay buffers so that the
top's registers arrive with the tiles' registers, and each SRAM clock pin has
its own copy of the nearest free-running leaf buffer, because a shared leaf
made the output stage's registers late by up to 60 ps. Neighbouring tiles'
clock pins lie within 4.6 ps of each other at SS and 2.1 ps at FF, which
keeps the abutted chain paths inside their 60 ps neighbour budget. On
extracted wires the routed tree came out about 40 ps earlier at FF than
global route had estimated, so a scripted ECO stage on the routed database
adds delay buffers in front of every end with less than 10 ps of hold slack
and reroutes the touched nets.

Reset release
-------------

The chip releases ``core_rst_n`` from one ``core_clk`` register to all four
slices, so that they leave reset on one edge and their samples line up. That
is the case that the specification models with ``sync_in``, a signal that
must reach four slices on one edge with 333 ps of input delay. We give the
release the same budget at the block's pin, 333 ps at most and 0 ps at least
after the ``core_clk`` edge at the block's registers (their mean arrival, as
for every port budget). ``reg_rst_n`` comes from the host, which is clocked
by ``reg_clk``, and takes the register port's 2,250 ps and 0 ps. The
assertion of either reset stays asynchronous. It passes the synchronizers'
clear and set pins at once, and every register that it then reaches is the
first stage of a synchronizer for it: the first register of each reset tree
(``core_reset_root_n``, ``reg_reset_root_n``) and the second stage of the
other domain's ready synchronizer. None of them feeds logic or a port
directly, which the own reset-domain check proves on the final netlists. An
assertion at any point of the cycle therefore only decides at which edge
the registers behind take it. The edges at which ``dac_valid``,
``dac_sample`` and ``reg_ack`` fall (interface specification, Outputs during a
reset) count one edge beyond the RTL's for the assertion's arrival and the
first register's settling, which holds while the arrival stays under one
``core_clk`` period. The layout's arrival is far shorter (release notes). The
constraints bound the paths more loosely, by two periods of the receiving
clock after the budget: a bound of one period fails, since the timer counts
the launching clock's insertion into the path, and the bound of 1.1 keeps
its layout rebuilding bit for bit. With one edge beyond the RTL's, the
register port's registers take a register reset by the fourth ``reg_clk``
edge, inside the minimum length of four cycles, and the core side, which
waits for the request to fall after its own reset, never takes a request
twice.

Inside the block the release reaches the clear and set pins of its
synchronizer's two stages, and the timer checks recovery and removal there.
The budget leaves recovery at SS the period less 333 ps, less the path from
the pin and the synchronizer clock's lead over the mean arrival. Removal
(at both corners) needs the path from the pin to be longer than that lead
plus the removal time and the 8 ps hold uncertainty, because the release
may come at the mean edge itself. The synchronizer's clock arrives about
55 ps after the mean at SS, and the pin's input buffer reached it in 58 ps,
so on the 1.0 layout removal failed by 51 ps at SS and 36 ps at FF (a timer
session on that layout). The layout constraints now carry the checks, and
the flow's hold repair puts delay buffers on the reset's input. At sign-off
(S10) removal at the core synchronizer then has +67.5 ps at SS and +22.7 ps
at FF, and recovery +60.1 ps at SS.

The release also frees the first stage of the other clock's ready
synchronizer. That stage samples a flag of another clock anyway, so a
release near its edge only adds to what the synchronizer resolves, and the
two stages after it give the logic a settled value. The path is bounded by
one ``reg_clk`` period after the release's budget, which keeps it looser than
the release's own recovery check. The synchronizers' scan
bypass gives the release paths to registers and outputs that case analysis
on ``test_mode`` does not cut, because synthesis merged the bypass into
gates with a redundant term. They are false in the functional mode and timed
in the shift mode at 100 MHz.

Timing views
------------

The top times each tile by its Liberty views at SS, TT and FF, and chip
integration receives the same views. We write them from the routed tile in
one timer session per corner, since with several corners loaded the fast
view takes the slow clock-to-output. The parasitics are OpenROAD's
extraction from the routed DEF with the platform's via resistances, which is
how sign-off extracts. The router's own extraction gives the tile 12.6% more
wire capacitance, and views written from it put the row turn's clock to
output 11 ps off flat timing. The clock is propagated from the ``core_clk``
pin, so every arc holds the tile's own tree, and the constraints carry no
driving cell on the clock port, which the writer would count into every arc.

The writer leaves the derates out of the clock-to-output arcs and keeps them
in the setup and hold arcs. The top derates a model's delay arcs by 5% as it
derates its own cells, and applies no derate to a check arc, so the 5% OCV
counts once on every path through a tile pin.

We judge the views by timing the routed top twice in each mode and corner,
flat with the tiles' netlists and parasitics and with the tiles' views as
the top's sign-off reads them, and comparing the required and arrival times
at every tile pin (``make signoff-views``). Chain ports and ``core_rst_n``
are judged in the functional mode and the scan ports in the shift mode. The
strapped index and the test controls are constant in both modes. The worst
differences, run O4:

==========================  ==========  ==========  ==========
Worst difference            SS          TT          FF
==========================  ==========  ==========  ==========
setup                       2.0 ps      2.2 ps      1.9 ps
hold                        2.1 ps      2.2 ps      1.9 ps
clock to output, late       6.9 ps      5.1 ps      4.4 ps
clock to output, early      6.2 ps      4.4 ps      3.7 ps
==========================  ==========  ==========  ==========

The block's own views are judged the same way at the block's ports, in
both modes and at SS, TT and FF (``make handoff`` and ``make signoff``).
They are written from the routed top in one session for each corner and
each value of ``test_mode``, since the synchronizers' bypass changes the
arcs at the resets, ``dac_valid`` and ``reg_ack``. The writer leaves out
exceptions with ``-through`` or ``-to`` points, which time the resets'
assertion and crossings, so ``flow/handoff/model_arcs.py`` writes the reset
pins' arcs from the block's own timing in each mode and moves the writer's
other tables to the block's own required and arrival times at the
specification's port driver and load (``runs/top-block-views.rst``).

The two modes give the same figures. The largest differences are at
``u_tile_5``'s outputs into the row turn's long wires. In O2 the scan inputs
of ``u_tile_1`` to ``u_tile_11``, which the previous tile's lock-up latch
launches at the falling edge, were compared on neither side; the check now
keeps every launching edge and fails a timed port compared nowhere. At SS in
the shift mode, a separate session with the corrected check compared them
within the same 7.4 ps (``runs/tile-views.rst``).

Scan
----

Every flip-flop but the synchronizer stages (fourteen in 1.2), which need an
asynchronous clear that no ASAP7 scan flip-flop has, is swapped for a scan
flip-flop after the floorplan and stitched by location after global
placement. The tile has four chains of 1,085 and 1,086 flip-flops, each
leaving through a lock-up latch on the registers' clock tree. At the top,
each core chain runs from ``scan_in`` through the twelve tiles in series and
then through a quarter of the top's own flip-flops to ``scan_out``, so the
tiles' scan inputs are wired as in the RTL and the top needs no lock-up
latch. Chain 4 holds the ``reg_clk`` flip-flops: 84 in 1.1, and 86 in 1.2,
whose ECO splices the two new reset registers of the register port into it.
The spare flip-flops of both levels stay off the chains.

Each level's last netlist is shifted through every chain (``make
check-scan``). The tile's chains are shifted once more with the functional
enable of each of its 75 clock gates held at 0 (``make check-scan-gated``),
so that a gate whose test enable does not follow ``scan_en`` stops its
flip-flops and breaks the shift.

Chain paths run flop to flop between neighbours, so their hold check at the
fast corner binds as hard as setup. The tile's chain port budgets assume a
neighbour skew of at most 60 ps, which the channel trunk must hold between
adjacent taps, and the tile pads its west-edge input paths for hold against
that skew.

Power
-----

The static IR-drop limit of 3% per rail is shared between the levels: 1.0% in
the tile and 2.0% at the top. The tile's grid has rails on M1 and M2, straps
on M5, and its M6 straps as supply pins. In the tile's sign-off the drop was
0.81% on VDD and 0.72% on VSS at 17.9 mW (workload run, TT).

The top's grid joins the tiles' M6 straps from M7 and carries the supply on
M8 and M9, whose straps are the block's supply pins. M7 straps sit on the
two free tracks between reserved ones every 1.344 um and run to the die
edges, M8 straps are 1.6 um wide every 5.4 um, and M5 straps every 2.7 um in
the column reach the SRAMs' M4 supply pins. The first grid, with M7 every
2.688 um and M8 every 10.8 um, dropped 2.52% at the tone mirror at the top
of the SRAM stack; the denser grid drops 1.13%, so the sum with the tile's
share is 1.94%. Power at the block is 244.2 mW in the workload run of release
1.4 (S23; 247.3 mW in release 1.3, S18), with the tiles' power taken from their
own run and 3 mW assumed for each SRAM, so the figure is an estimate. On M7 one track in three, at ``x = 0.016 + 0.192*i``
um, is kept free over the whole outline for the other slices' sample buses,
so the top's M7 straps and vias sit between reserved tracks, and they are the
top's only M7 shapes.

Functional ECO
--------------

Release 1.2 starts from the routed databases of release 1.1, rebuilt by make
from the committed 1.1 RTL, constraints and scripts. The ECO stages check the
start DEFs against the checksums of release 1.1's build (``eco/start.sha256``)
and stop on any difference. Every cell of 1.1 is locked in place for the
whole change.

- **Resynthesis.** The patched RTL of the top is synthesized with the 1.1
  script and settings (``build/yushan_dds_eco/synth.v``). Sign-off's
  equivalence check compares the final layout with this netlist, and its RTL
  check with the patched RTL.
- **Patch.** ``flow/common/eco_patch.py`` describes the cone in front of every
  register input, output port and macro input of both netlists by the
  registers, ports, macro pins and constants at its leaves. Registers, ports
  and macro pins keep their names between the two netlists. Where the
  leaves of an end differ, the end's cone is copied from the new netlist, its
  leaves are joined to the routed nets, and the end moves onto the copy. New
  registers join the clock tree at the leaf net of the register that feeds
  them. Gates of 1.1 that drive nothing afterwards are removed. Ends whose
  leaves agree keep their routed logic.
- **Layout.** The top's ECO stage places each new cell at the centre of the
  cells that it connects, lets the detailed placer find free sites for the
  new cells alone, adds the spare cells, and routes only the nets that the
  patch touched, the spares' tie nets and what the router must move. The 1.1
  flow's hold repair then runs on the result, and the 1.1 final stage fills
  the rows and writes the views.
- **Frozen layout.** The sign-off configuration of each level has a
  ``[frozen]`` section with the 1.1 DEF as its start. The tile keeps
  placement, logic, pins, pin order, outline, ports and the clock tree, with
  only the spares excepted. The top keeps placement, pins, pin order,
  outline, ports and the clock tree. Its exceptions are the removed gates,
  the four new registers and the spares, listed by the patch in
  ``eco/yushan_dds.frozen.toml``, which ``make eco-frozen`` compares with a
  fresh copy.

Spare cells
-----------

Both levels carry spare cells for later metal-only fixes. They go into the
free sites of the routed 1.1 databases, in the row's orientation, with every
1.1 cell locked (``flow/common/spares.tcl``), and are dont_touch.

==============  =======================  ============  ===========
Function        Cell                     Tile cluster  Top cluster
==============  =======================  ============  ===========
scan flip-flop  ``SDFHx1_ASAP7_75t_R``   2 or 3        2
NAND            ``NAND2x1_ASAP7_75t_R``  4             3
NOR             ``NOR2x1_ASAP7_75t_R``   4             3
inverter        ``INVx1_ASAP7_75t_R``    4             3
buffer          ``BUFx2_ASAP7_75t_R``    2             2
XOR             ``XOR2x1_ASAP7_75t_R``   2             2
AND-OR-invert   ``AOI21x1_ASAP7_75t_R``  2             2
OR-AND-invert   ``OAI21x1_ASAP7_75t_R``  2             1
mux (AND-OR)    ``AO22x1_ASAP7_75t_R``   2             1
tie low         ``TIELOx1_ASAP7_75t_R``  1             1
tie high        ``TIEHIx1_ASAP7_75t_R``  1             1
==============  =======================  ============  ===========

- **Mix.** Every cluster holds the whole mix at regular threshold voltage.
  The kit has no 2:1 mux outside the barred xp drives, so an AO22x1 with the
  cluster's inverter on the select serves as one. The flip-flop is the
  levels' scan flip-flop.
- **Count.** 1% of the level's own cells, with buffers, ties, taps and fill
  left out, as the script counts them in the loaded database: 199 spares in
  8 clusters in the tile (19,909 cells) and 171 in 9 clusters at the top
  (17,114 cells).
- **Clusters.** Every standard-cell site lies within 30 um (Manhattan) of a
  cluster that holds the whole mix, the distance taken to the farthest type
  that the site needs. The tile has two columns of four clusters. At the top
  the sites are in the west column only: one cluster abreast beside the SRAM
  stack, where the column is 20 um wide, and two abreast above it. The
  channel between the tile rows (x 39.3 to 340.2 um, y 100.4 to 110.2 um)
  takes no cluster: it lies under a soft placement blockage kept for the
  row turn's repeaters, the clock trunk's taps and the tiles' ties. Its
  sites reach the column's clusters only, up to 324 um away, and the check
  holds them to 330 um. A fix on a channel net takes a spare in the column
  and a longer wire.
- **Ties.** One tie-low cell per cluster drives every input of the cluster's
  spares, the flip-flops' CLK, D, SI and SE included, so the flip-flops are
  never clocked. The tie-high cell has no net and waits for an ECO that needs
  a constant one. Every spare output is open. Since release 1.3 the tie-low
  nets of top clusters 2 and 3 also drive the B inputs of seven AO21 gates
  (Metal-only ECO), and a later ECO that takes a spare of those clusters
  must leave those loads on a tie-low net.
- **Scan, clock and timing.** The spares come after the chains are
  stitched, with SI and SE tied low, and the chain traces and the scan check
  leave out cells named ``spare_*``. Their clock pins hang on a tie net, so the
  clock tree and its figures never see them. The timer propagates the tie as
  a constant and finds no path to, from or through a spare, and reports no
  unconstrained endpoint.
- **Check.** ``make check-spares`` measures the count, the mix, the reach,
  the ties and the open outputs on each level's final DEF. The spares that
  an ECO took are named to it (``SPARE_TOP_USED``): each must drive logic of
  the level, and no other spare may.

Metal-only ECO
--------------

Release 1.3 is release 1.2's routed top with its base layers unchanged: no
cell is added, removed, moved or resized, and the fill stays. The tile is
release 1.2's. The ECO stage (``flow/top/eco_metal.tcl``) starts from release
1.2's top as make rebuilds it, checked against its checksum in
``eco/start.sha256``.

- **Finding the gates.** ``flow/common/metal_edits.tcl`` walks back from the
  D pins of the staging registers and the enables of their clock gates,
  through logic gates up to the first register, and lists each gate input
  whose net comes from the core's reset register (``reg_file_rst_n``)
  through buffers and inverters. Each such gate must drive only those ends,
  or the stage stops. The queries find the same gates in the layout and in
  release 1.2's synthesized netlist, which keeps the gate names.
- **Rewiring.** Each input found is set to its value while the core runs.
  Where the gate has another input in the same AND or OR group (an AND2's
  other input, the other A input of an AO32, the other input of a NOR2), the
  pin joins that input's net, which gives the same function with a short
  wire. Otherwise it goes to the tie-low net of the nearest spare cluster.
  On release 1.2's top that rewires 40 pins: 29 AND2, 3 NOR2 and one AO32 on
  the data side, and seven AO21 whose B input ORed the reset into the clock
  gates' enables and the GAIN_INDEX load, tied low by the tie cells of
  clusters 2 (the six clock gates) and 3 (the GAIN_INDEX load). No spare gate is needed, so every cluster keeps its
  whole mix and every site its reach.
- **Routing.** Only the nets whose pins changed lose their wires. Global
  routing is incremental, with the capacity of M5 and M6 taken away, and the
  detailed router then routes those nets and moves what it must. It needs
  every layer to reach the other nets' pins, so the changed nets are not
  held below M5 in all cases. M7 to M9 and their vias keep release 1.2's
  wiring, which the ``[frozen]`` section holds (``layers``). The router
  rerouted 46 nets.
- **Timing.** Worst setup and hold slack are unchanged (+68.9 and +13.8 ps
  at SS, +208.1 and +10.0 ps at FF, the stage's own extraction). The
  staging registers' worst hold slack falls from 30.7 to 25.8 ps at FF,
  since the joined inputs load the data nets. A hold or setup miss would be
  repaired in the same stage with spare buffers; none was needed.
- **Frozen layout.** The top's ``[frozen]`` section has release 1.2's DEF as
  its start and keeps the base layers, placement, pins, pin order, outline,
  ports, the clock tree and M7 to M9 with their vias. No cell needs an
  exception.
- **Equivalence.** Sign-off's equivalence check compares the layout with
  the resynthesis of ``rtl/`` by release 1.1's script and settings
  (``build/yushan_dds_metal/synth.v``), and its RTL check compares it with
  ``rtl/``. ``make eq-top`` proves the layout against ``rtl/`` as well. In
  release 1.2 one multiplier register was left undecided against the full
  resynthesis, so 1.2 compared with its own patched synthesized netlist;
  against the 1.3 resynthesis every point is proved.

Power recovery
--------------

Release 1.4 lowers the power of release 1.3's routed layouts at the same
frequency, function, outline and workload. The breakdown of release 1.3
(``runs/power-breakdown.rst``, run P1) sets what can be gained:

- The twelve tiles are 215.0 mW of the block's 247.3 mW (87%), the SRAMs'
  views 16.4 mW and the 3 mW assumed for each SRAM 9.0 mW, and the top's own
  cells 6.9 mW.
- In the tile, registers take 43% (7.76 mW), other logic 43% (7.78 mW) and
  the clock tree 13% (2.38 mW). Leakage is 0.3% at TT, the corner of the
  power figure. 92% of the tile's registers are behind clock gates, but the
  evaluator's and multipliers' pipelines run every cycle of the workload, so
  their gates never close, and the tone registers' gates open in 7% of the
  cycles already.
- The SRAMs' views charge 1.345 pJ for each edge of each clock pin, whether
  or not the SRAM is accessed. The segment queue is enabled in 0.6% of the
  workload's cycles, the efficiency table and the tone mirror in about 88%.

A threshold swap changes internal power as well as leakage, since the
higher-threshold twins switch less charge: an RVT buffer takes about 12%
less energy per edge than its LVT twin, and an SLVT cell about 30% more. On
release 1.3's tile, a session with the workload's activity of T23 read
17.917 mW as routed, as sign-off did, 17.252 mW (3.7% less) with every cell
other than the registers, the clock tree and the spares at RVT, and
17.815 mW (0.6% less) with each of them at the smallest drive of its
function, timing ignored in both (``make power-bound``, run R1). That bounds
what a stage on the routed layout can recover, so the stage swaps
thresholds only.

- **The stage.** ``flow/common/power_recovery.tcl`` runs at each level on
  release 1.3's routed database, rebuilt bit for bit and checked against
  ``eco/start.sha256``. It takes the cells in order of their setup slack,
  largest first, and swaps each to RVT, or an SLVT cell to LVT, where the
  slack through it stays above a floor at SS and the hold slack through it
  and its drivers stays at or above the level's worst at FF. The twins share
  footprint and pin shapes, so no cell moves and no wire changes, and
  nothing is routed. A final check takes back the last swaps until the
  worst setup and hold slack are no lower than at the start.
- **Floors.** 28 ps in the tile and 45 ps at the top, above the worst
  sign-off slack of release 1.3 (+18.7 and +36.1 ps), so that the worst
  paths keep their cells. The sessions read the sign-off copy of the clock
  gate's Liberty, which passes the clock whatever the enable, since the
  platform's view leaves the gated registers untimed. The top's session
  reads its start extracted as sign-off extracts it: the router's own
  extraction read the sequencer's wide nets at about half their
  capacitance, and a first run on it missed setup by 101 ps in sign-off
  (``runs/power-recovery.rst``).
- **Kept cells.** The clock tree and gates, the registers, the lock-up
  latches, the tie and spare cells keep their cells at both levels. With the
  registers kept, the clock pins' loads and so every clock arrival, skew and
  insertion delay stay those of release 1.3, and so do the synchronizers'
  stages. Every cell between a port other than the clock and its first or
  last register keeps its cell too, so the tile's views, the block's views,
  the top's timing and the flat chain pairs see release 1.3's arcs. At the
  top, the cells one level from the SRAMs' and tiles' pins stay as well.
  Every higher-threshold twin has a lower input capacitance than the cell it
  replaces (INVx1: 0.620, 0.643 and 0.667 fF in RVT, LVT and SLVT), so a
  swap only speeds up the cell's drivers and their other paths.
- **What does not change.** Logic, placement, pins, outline, ports, the clock
  tree and every wire and via are held by each level's ``[frozen]``
  section against the 1.3 DEF. The chain latency, the spares and the grid
  are the same. The tile's views are written again from the recovered tile.

The release aims at a block power 10% below release 1.3's 247.3 mW. The
stage cannot reach it: with every changeable cell at RVT and timing ignored,
the tiles and the top's cells would give about (215.0 + 6.9) x 3.7% =
8.2 mW, 3.3% of the block, and the kept cells and the floors take part of
that. Two other attempts follow the breakdown: a re-implementation of the tile from the
same RTL with a five times higher price on SLVT cells in synthesis (run A2),
and an RTL change that gates the SRAMs' clocks with their enables, made on a
re-implemented top (run A3). Their figures and what limits them are in
``runs/power-recovery.rst``.

In release 1.4 the stage swapped 3,783 of the tile's cells and 2,112 of the
top's, took none back, and lowered the tile's power from 17.917 to
17.659 mW (T27) and the block's from 247.3 to 244.2 mW (S23). Every setup
and hold slack of both modes at SS, TT and FF, and the flat timing across
the levels with the chain pairs, are equal to release 1.3's or higher (T27,
S23, O8). A2 gave no gain and A3 5.5 mW, so the target stays open.

Release 1.6 by functional ECO
-----------------------------

Both grades' tops of release 1.6 are their routed 1.5.1 tops with the
staging-busy change: the 1.5 GHz grade's release 1.4 layout
(``build/yushan_dds_power``) and G16's own (``build/yushan_dds_g16``), each
rebuilt bit for bit from the committed files and checked against
``eco/start.sha256``. The tiles are those of 1.5.1 in both grades.

- **Edits.** ``flow/top/status_edits.tcl`` finds the staging-busy and
  ``set_valid`` registers and the staging registers' clock gate by name.
  Their RTL names are the same in both layouts, and synthesis keeps every
  register's polarity. The staging-busy register's input came from an
  inverter of the mark tree's last gate, so the inverter gives way to a
  NAND2 of that gate's output and a net that is low while a take is in
  flight: an OAI21 of ``set_valid`` (an inverter of its register's QN),
  the take (the clock gate's enable) and the reset (the other input of
  ``set_valid``'s AND2). The mark tree keeps its routed cells, and the path
  from the marks gains only the NAND2's delay over the inverter's. The
  script stops where the layout is not built so, and sign-off's
  equivalence check proves the result.
- **Layout.** Release 1.2's ECO stage (``flow/top/eco_function.tcl``) places
  the inverter and the OAI21 beside ``set_valid``'s register and the NAND2
  beside the staging-busy register, with every other cell locked and
  without spare cells, and routes the nine nets that the edits touch. The
  top's hold stage and final stage then run as in release 1.2. The hold
  stage repairs every end under its 10 ps margin, so at 1.5 GHz it also
  gives one delay buffer to the scan input of ``late_q``, which the 1.5.1
  layout left at 9.7 ps in the flow's timing.
- **Sign-off.** Each grade's block configuration signs off the ECO's layout,
  with the resynthesis of ``rtl/`` by the grade's script and settings as the
  synthesized netlist. Its ``[frozen]`` section keeps placement, pins, pin
  order, outline, ports and the clock tree against the 1.5.1 DEF, with the
  removed inverter as its one exception.

Speed grade G16
---------------

The 1.6 GHz grade (G16) serves a DAC serializer at 800 MS/s, so its core
clock has a period of 625 ps. It is a drop-in for release 1.4: the same RTL,
so the same function cycle for cycle at every port, the same ``LANES`` = 5
and chain latency of two cycles, and the same outline, pins, pin order,
layers, floorplan and ports at both levels. Every other target of the
specification holds at 625 ps. The grade has configurations of its own,
``yushan_tile_g16`` and ``yushan_dds_g16``, and its own constraints
(``constraints/*_g16_*.sdc``). ``make GRADE=g16`` builds it in build folders
of its own, and the 1.5 GHz grade is built as before, bit for bit.

Where the time goes
^^^^^^^^^^^^^^^^^^^

Release 1.4's routed tile and top, timed at 625 ps with their sign-off
parasitics (``runs/g16-breakdown.rst``, run G0), show what the grade must
change:

- The tile misses by 22.8 ps at 524 of its 8,835 ends. Every failing end is
  a register of a lane's evaluator or multiplier (curve, partial, slope,
  square, product, magnitude), a tone's phase or frequency add, or the local
  sum and chain registers behind them. The worst paths are 10 to 19 cells
  deep, with 490 to 530 ps in cells and at most 11 ps in wires, so they are
  bound by logic, not by distance. Release 1.4 had swapped 3,783 cells to a
  higher threshold where 1.5 GHz left slack, which costs these paths part of
  the speed that a layout at 625 ps keeps.
- The top misses by 3.6 ps at 3 ends, the efficiency table's gain products
  and the sequencer's scaled amplitude, 12 and 14 cells deep.
- Synthesis and placement of the tile at 625 ps, with the 1.5 GHz grade's
  script and settings, give 12.4% SLVT cells and -15.3 ps at placement with
  ideal clocks, which the clock tree stage's repair turns into +4.6 ps and
  global route's into +11.2 ps (G0).

Plan by unit
^^^^^^^^^^^^

- **Synthesis.** The same script and settings, with the period of the
  grade's constraints as its target and the SLVT price of 0.1 (Power). No
  other setting changes. The tile's synthesis at 625 ps gives 12.4% SLVT,
  the top's 3.6%, against 11.2% and 2.9% at 1.5 GHz, far under the 28% of
  the specification.
- **Multiply stages and the lane's balance.** Unchanged. The paths above fail
  by less than a twentieth of the period and close with synthesis at the
  grade's period alone, so no stage is restructured and no logic moves
  between registers. The RTL of both grades is the same, which keeps every
  port's cycle behaviour and the chain's latency without a new proof.
- **Floorplan.** The tile keeps the 1.5 GHz die, 50.112 x 99.36 um, which
  release 1.1 sized from its scan netlist at 70%; the netlist at 625 ps fills
  70.7% of that core with scan flip-flops. The top keeps the 39.312 um column
  (61.7% at 625 ps). Pins, SRAM stack, channel and east strip come from the
  same scripts. Placement density stays 0.80.
- **Clock tree.** The same targets and structure at both levels. The
  figures at 625 ps are judged against the same limits: insertion 380 ps in
  a tile, skew 60 ps in a tile and 120 ps across the block, and 650 ps from
  the root to any flip-flop. No useful skew is used.
- **Spare cells.** Release 1.2's mix and share (1% of the logic cells, every
  point of the standard-cell area within 30 um of a whole mix, the top's
  channel between the tile rows held to the reach of the column's clusters
  as in the section Spare cells), placed by the same script after global
  route, where no clock tree is built any more, and their tie nets routed
  globally in the same stage. The 1.5 GHz grade got them by an ECO on its
  routed database.
- **Power grid.** The tile draws about 9% more current at 625 ps, and the
  1.5 GHz grid dropped 1.09% at the tile's east edge (run GT1), where its
  rails ran about 5 um to the last M5 pair. The grade's tile has one more
  M5 pair just inside each side of the core. The M6 straps, the tile's
  supply pins, stay as they are, so the top's grid is unchanged.
- **ECO.** The top's hold ECO on the routed database runs as in the 1.5 GHz
  flow. Any last setup or hold violation at sign-off is fixed by a scripted
  stage on the routed database.

Budgets at 625 ps
^^^^^^^^^^^^^^^^^

The tile's port budgets follow the same derivation (Clocks) at the grade's
period. The top's serializer budgets keep their fractions of the period.

===============================  ==================================  ==========  ==========
Budget                           Rule                                1.5 GHz     1.6 GHz
===============================  ==================================  ==========  ==========
chain input, chain output        (period - 20 + 60) / 2              353.3 ps    332.5 ps
south inputs                     period / 2                          333.3 ps    312.5 ps
scan outputs (func)              period / 2 - 180                    153.3 ps    132.5 ps
``sync_in``, ``core_rst_n``      half the period                     333 ps      312.5 ps
``dac_sample``, ``dac_valid``    0.4 of the period                   267 ps      250 ps
scan ports 3:0 at the top        a tenth of ``core_clk``'s period    66.7 ps     62.5 ps
scan port 4 at the top           a tenth of ``reg_clk``'s period     500 ps      500 ps
register port                    specification                       2.25 ns     2.25 ns
===============================  ==================================  ==========  ==========

The register crossing is bounded by one period of the receiving clock, so
the bound from ``reg_clk`` to ``core_clk`` is 625 ps. The assertion of a
reset is bounded by two periods of the receiving clock after the reset's
budget: 312.5 + 1,250 ps into ``core_clk`` registers and 2,250 + 10,000 ps
into ``reg_clk`` registers. The reset's minimum length is counted in cycles
(interface specification) and so shortens with the period, and the own
flat-timing check holds the assertion's reach to one period of 625 ps. The
interface specification gives the release window of ``core_rst_n`` for each
grade.

What stays
^^^^^^^^^^

The chain latency of two cycles, the A and B alternation, the sync
alignment, the output stage's timing and the register port's crossings are
set by the RTL, which both grades share. The locked bench runs on the RTL
and on each grade's netlists (sign-off's bench and gate-level simulation).
Its ``reset_phases`` run sweeps each reset over offsets of seven eighths of
a core period, which must reach past a register access of 8 ``reg_clk``
cycles (40 ns) in both grades. The case generator takes their count from
that access at the faster grade's period: 84 offsets, which end at 45.5 ns
at 625 ps (design review, row Z8).
The scan chains are stitched by location as before, four in the tile and
five at the top, with the lock-up latches and the closed-gate shift. Each
grade configuration's ``[frozen]`` section takes release 1.4's DEF of its
level as the start and keeps pins, pin order, outline and ports; placement,
logic and the clock tree are left out, because each level is laid out anew
at 625 ps.

Verification
------------

The reference model (``model/yushan_model.py``) is bit-exact to the
interface specification and predicts every output sample from the segments,
the gains and the syncs. It marks a sample as not exact only where the
refresh may still be catching up with a gain step. ``tests/make_cases.py``
turns each bench run's scenario into a register program and the expected
samples, and the self-checking bench (``tb/yushan_tb.sv``) plays the program
and compares every exact sample. The bench has twelve runs:

=================  ==========================================================
Run                What it checks
=================  ==========================================================
``workload``       120 tones start on one sample with chirps, then a second
                   batch is staged while gain words are written and read
                   back; the figures of tones and cycles per sample, and
                   the power window
``start``          starts one sample apart, tags reused across waves,
                   cancelling pairs that show one LSB on any lane, ACTIVE
                   registers, a segment far ahead held in the queue
``refresh_race``   segments for the tone the refresh is about to visit, at
                   every phase of the refresh pipeline
``tones``          tones never started, one tone of a lane stopped, whole
                   lanes and tiles stopped and woken, gain steps crossed by
                   chirping tones; then, after a core reset, every tone of
                   tile 0 in cancelling pairs that show a low phase bit,
                   random segments staged a lead window before they apply
                   with another chirp, gain steps followed, and a staged
                   group cut off by a core reset
``sync``           syncs in A and B slots, the output shift, sample numbering
``late``           late segments, drops, a full queue and its drain, counters
``registers``      reset values, every register, unmapped addresses, STATUS
                   after groups across the lead window
``reset_traffic``  each reset alone in mid-traffic and both together, at
                   their minimum lengths, with an access right after each
``reset_sweep``    each reset started in every core cycle of an access, with
                   the outcomes the specification allows, then a push and
                   a table write across each reset, the staging registers
                   read back and the pushed tone against the model
``queue_race``     a push swept one core cycle at a time around 64 takes
                   from a full queue, each outcome read from STATUS, the
                   counts and the samples against the model
``marks``          512 groups of one segment, one on each tag mark, each
                   alone from its take to its APPLY, STATUS after each batch
=================  ==========================================================

Every run checks ``reg_ack`` within ``REG_ACK_BOUND`` on every access and the
first sample ``FIRST_SAMPLE_LATENCY`` cycles after each core reset. In the
tile's sign-off the runs covered 100% of the tile's lines and branches, and
at the top 99.1% of lines and 97.8% of branches. The misses are output
saturation, which 120 tones within range never reach, an unused state
encoding, a request still up as the core leaves a minimum-length reset, and
the reset synchronizer's test-mode path.

The bench at the ports can't aim a push at the exact cycle in which the
sequencer takes from a full queue, so the queue also has a unit bench
(``tb/queue_unit_tb.sv``, run by ``make check-queue`` in CI and with the own
checks). It runs the queue's RTL with the SRAM model, fills the queue, and
pushes one segment in each cycle from three before a take to three after it,
with a push into a queue of 255 as a control. Every case is checked against
the interface specification. A push before the take is dropped and counted,
one from the take cycle on is accepted, the level and full flag are right in
every cycle, and every segment is read back in push order. The test
``tests/test_queue_unit.py`` also runs the bench on a copy of the RTL with
the push expressions of the first RTL (``tests/cases/queue/frozen_push.patch``)
and requires that exactly the take-cycle case fails there.

Four mutants of the tile's draw change the tile's outputs only for beat
sequences that the top never sends, such as two A slots in a row or an AMP
beat in the other tone's slot. ``make check-tone-survivors`` proves on a copy
of the tone (``tests/formal``) that they change nothing the lane or the top
reads, under assumptions that state what the top sends. The same proofs give
a counterexample for two mutants that the bench catches.
