Top: coupling from the chip's wires on the reserved M7 tracks
=============================================================

The chip routes the other slices' sample buses on the block's reserved M7 tracks (x = 0.016 +
0.192 i um, every third track of the 0.064 um grid, over the whole outline), each at minimum
spacing from the block's own M7 wires, the clock trunk among them. The block was extracted and
signed off with those tracks empty. We extracted the final layout again with a wire on every
reserved track and timed both levels flat, as the project's own sign-off checks do, to see what
the chip's wires cost and which tracks the chip can use.

Method
------

``make check-coupling`` (``flow/coupling.mk``, work folder ``build/coupling``) runs these steps:

- ``scripts/m7_aggressors.tcl`` reads a copy of the final DEF with the LEFs and via resistances of
  the flow's extraction, draws a 0.032 um M7 wire (the layer's minimum width) over the die height
  on each of the 1,798 tracks, each a signal net of its own, and extracts with the flow's command
  and rules. Each wire gets a block pin at its south end, because the extractor warns of a wire
  that starts at no terminal (RCX-0114). Every wire comes out as a net of one segment, with its
  couplings on the block's nodes. The same script without wires gives the baseline, and the run
  fails unless that file equals ``flow/common/extract.tcl``'s apart from the date.
- OpenSTA's ``read_spef`` grounds every coupling capacitor at both ends, times
  ``-coupling_reduction_factor`` (1.0 by default). ``-keep_capacitive_coupling`` keeps them, but
  the timer has no crosstalk delay analysis, so a switching neighbour can only be given as a
  grounded capacitor. ``scripts/m7_miller.py`` turns each coupling between a block net and a
  reserved wire into a grounded capacitor on the block's node, times a Miller factor, and drops
  the reserved nets. The block's couplings among its own nets stay, for the timer to ground at
  factor 1 as sign-off does. Setup at SS is timed at factor 2 (the aggressor switches against the
  victim). Hold at FF is timed at 0 (it switches with the victim and the data speeds up) and at 2,
  and the worse is taken for each endpoint group.
- The flat sessions are those of the project's own sign-off checks (``scripts/flat_timing.tcl``),
  func and shift at SS and FF, with the tiles' netlist and parasitics of the tile's sign-off run and
  the block's netlist and parasitics from the extraction above. ``scripts/m7_victims.tcl`` then
  puts the clock uncertainty and common-path credit back and records the slack of every endpoint
  and the stage delay of every net next to a reserved wire.
- ``scripts/m7_compare.py`` fails on a failing endpoint, on any endpoint group (worst path, each
  chain pair, each endpoint) losing more than core_clk's uncertainty (20 ps setup, 8 ps hold), and
  on any missing or unparsed input.

Runs
----

The release and quiet runs were made at commit ``b99151d``, and the rebuilt run there too, with the
reset-constraint work then uncommitted in the same working tree (its constraints are not quite those
committed later in ``ce4f729``). The last run was made at ``6eb0f37``, with the change that routes
the block's signals and clock on M2 to M6 uncommitted (it was committed as ``89a1b65``) and the
constraints as committed. This change's files were uncommitted in all of them.

============================  ============================================  =======================
Run folder                    Layout                                        Constraints
============================  ============================================  =======================
``build/coupling_release``    release 1.0 (final.def sha256 259fbc93)       as committed at b99151d
``build/coupling_quiet``      release 1.0, the 233 coupled tracks empty     as committed at b99151d
``build/coupling_rebuilt``    rebuilt under the reset constraints in        reset work in progress
                              progress (final.def sha256 2b101fa5)
``build/coupling``            signals and clock on M2 to M6 (final.def      as committed at ce4f729
                              sha256 69b0b232)
============================  ============================================  =======================

The release run is ``make check-coupling`` with ``TOP_DIR`` set to the release build,
``COUPLING_SDC_DIR`` to copies of the committed constraints and ``COUPLING_DIR`` to its folder.
The quiet run adds ``COUPLING_SKIP`` and times the functional sessions only, against the release
run's baseline. The rebuilt run is the plain ``make check-coupling``, moved from ``build/coupling``
afterwards, its copy of the layout left out because a later rebuild had replaced it. The last is
the plain target again, and ``make check-coupling`` finds it up to date.

The release run's baseline SPEF and netlist are those of the release sign-off run apart from the
SPEF's date, and its baseline facts equal those of the release's own flat timing line for line
apart from the constraints' path, so the figures below start from the signed-off ones. The target
still times its own baseline, because it needs every endpoint's slack and the victims' stage
delays, and because the sign-off runs need not be of the layout in the build.

Release layout
--------------

The wires couple to 832 block nets (3,409 couplings, 1,725.9 fF in all), on 233 of the 1,798
tracks. The result fails::

    FAIL  setup func SS worst: +18.7 -> -35.2 ps (miller_2), loss +53.9 ps (limit 20)
    FAIL  setup func SS every endpoint: 113759 endpoints, 4 failing, 2491 losing more than 20 ps;
          largest loss +187.2 ps at u_tile_0/west_tone[5]$_DFF_P_/D (+152.0 -> -35.2 ps, miller_2)
    FAIL  hold func FF worst: +8.0 -> -6.1 ps (miller_2), loss +14.1 ps (limit 8)
    FAIL  hold func FF every endpoint: 113747 endpoints, 3 failing, 519 losing more than 8 ps;
          largest loss +32.2 ps at u_tile_0/west_tone[5]$_DFF_P_/D (+126.9 -> +94.8 ps, miller_0)
    72 passed, 7 failed

===============================  ==========  =====================  ==========  =====================
Figure (ps)                      Baseline    Chip's wires           Loss        Quiet tracks only
===============================  ==========  =====================  ==========  =====================
setup, func SS, worst            +18.7       -35.2 (TNS -74.2, 4)   53.9        +18.7
setup, func SS, row turn         +60.5       +52.4                  8.1         +60.5
setup, func SS, worst chain      +210.2      +210.3                 -0.1        +210.2
setup, func SS, largest loss     --          --                     187.2       9.6
setup, shift SS, worst           +4596.0     +4595.4                0.6         not run
setup, shift SS, largest loss    --          --                     187.2       not run
hold, func FF, worst             +8.0        -6.1 (TNS -13.5, 3)    14.1        +8.0
hold, func FF, row turn          +166.3      +166.3                 0.0         +166.3
hold, func FF, worst chain       +98.5       +98.5                  0.0         +98.5
hold, func FF, largest loss      --          --                     32.2        1.0
hold, shift FF, worst            +8.0        -6.1 (TNS -13.5, 3)    14.1        not run
===============================  ==========  =====================  ==========  =====================

The failing setup ends are ``u_tile_0/west_tone[5]`` (-35.2), ``u_sequencer.candidate_q`` (-26.1),
``u_inject.beat_1[2]`` (-6.9) and ``u_reg_file.cross_rdata[10]`` (-6.0). The failing hold ends are
scan inputs of the sequencer (``stage_tag[9]``, ``stage_tag[5]``, ``stage_frequency[24]``, -6.1 to
-1.7 ps), all at factor 2. In shift mode no endpoint fails, but 2,495 lose more than 20 ps of setup.

Most of the loss is in the column's clock tree, whose trunk and gated branches run on M7 beside
the reserved tracks, and in long data nets from the column to the tiles' west edge. The tiles'
own clock barely moves:

===============================  =================  =================  =================
Clock (ps, from the root)        SS, factor 2       FF, factor 0       FF, factor 2
===============================  =================  =================  =================
top flip-flops (4,095)           +20.6 to +58.4     -12.9 to -3.6      +11.9 to +38.1
tile flip-flops (52,104)         +3.1 to +3.3       +1.3 to +1.5       +1.6 to +1.7
tile clock pins                  +3.3 at most       +1.5 at most       +1.7 at most
spread of the tile clock pins    2.6 -> 2.5         4.3 -> 4.3         4.3 -> 4.3
block skew                       36.7 -> 89.2       12.2 -> 20.2       12.2 -> 46.3
===============================  =================  =================  =================

The worst victims, by the growth of their stage delay (driver inputs to loads) at func SS with
factor 2, are data nets whose capacitance grows 1.5 to 2.6 times (``_05462_``, driven by an
INVx1, from 4.2 to 10.6 fF). The worst path named is the worst setup path through the net's
driver, looked up for the 60 nets of most coupling.

=====================  =====  =======  ======  =============  ===========================================
Net                    Kind   Cc (fF)  SS      FF (0 / 2)     Worst setup path through it
=====================  =====  =======  ======  =============  ===========================================
_05462_                data   4.20     +81.7   -10.6 / +34.3  not looked up; drives u_tile_0/west_tone[5]
net1206                data   5.18     +64.6   -8.8 / +22.9   u_sequencer.stage_amplitude[1] -> u_inject.beat_1[1], +141.4
_08413_                data   2.03     +60.3   -3.0 / +7.8    not looked up
_00055_                data   7.03     +60.2   -8.0 / +15.7   u_inject.inject_bus[42] -> u_tile_0/west_tone[5], -35.2
net258                 data   11.14    +58.8   -7.3 / +17.8   u_sequencer.stage_tag[8] -> g_mark_bank[11] gate ENA, +17.7
net5                   data   5.56     +58.5   -6.9 / +20.0   no constrained path
_05819_                data   5.62     +57.0   -6.3 / +15.1   u_reg_file.write_seg[0] -> scan_out[1], +141.3
_05260_                data   19.74    +56.6   -12.3 / +50.2  queue SRAM rd_out[102] -> g_slot[1].data[102], +275.1
net1974                data   9.04     +54.0   -3.5 / +9.4    u_table.amplitude_3[4] -> u_table.product[2][14], +19.7
_08514_                data   8.01     +53.4   -5.4 / +15.7   u_reg_file.read_select[13] -> cross_rdata[22], +48.1
_01485_                data   6.15     +52.8   -6.0 / +15.0   u_marks.active[74] -> u_reg_file.cross_rdata[10], -6.0
net90                  data   5.25     +52.4   -7.2 / +17.6   u_marks.active[47] -> u_reg_file.cross_rdata[15], +75.0
_06228_                data   4.42     +44.4   -5.6 / +11.8   not looked up
_05461_                data   2.64     +43.1   -6.8 / +18.4   not looked up
_00310_                data   5.00     +42.7   -5.0 / +12.6   not looked up
net1997                data   4.29     +42.6   -6.4 / +14.5   not looked up
_00382_                data   4.67     +42.2   -6.0 / +13.1   not looked up
_00963_                data   4.78     +41.4   -4.9 / +11.4   not looked up
_00964_                data   4.53     +41.0   -4.4 / +10.9   not looked up
net297                 data   4.01     +40.5   -4.4 / +10.3   not looked up
clknet_0__05351_       clock  20.14    +20.7   -2.1 / +4.7    gated branch of the column
clknet_2_1__f__05352_  clock  13.35    +17.0   -3.0 / +6.4    gated branch of the column
clknet_0_core_clk      clock  17.36    +13.7   -2.5 / +6.4    root of the column's tree
=====================  =====  =======  ======  =============  ===========================================

The tracks that couple lie over the column west of the tiles (i = 1 to 204, x up to 39.2 um,
where the tiles start at 39.3 um), over the row turn from u_tile_5 to u_tile_6 at the east edge
(i = 1769 to 1797), and in pairs where single block nets cross the tile rows on M7 (i = 600-601,
855-856, 986-987, 1116-1118, 1376-1377, 1636-1641, the channel's centre clock net among them).
143 of them couple to clock nets (282.9 fF).

Signals and clock on M2 to M6
-----------------------------

With the block's own signals and clock kept off M7, the wires couple to 151 block nets (183
couplings, 92.6 fF) on 35 tracks, none of them to a clock net: i = 197-201 and 203-205 at the
column's east edge, and i = 1771-1797 over the row turn at the east edge. Every check passes::

    PASS  setup func SS every endpoint: 113759 endpoints, 0 failing, 0 losing more than 20 ps;
          largest loss +15.1 ps at u_tile_6/west_sum[23]$_DFF_P_/D (+125.5 -> +110.4 ps, miller_2)
    PASS  hold func FF every endpoint: 113751 endpoints, 0 failing, 0 losing more than 8 ps;
          largest loss +1.2 ps at dac_sample[0] (+62.6 -> +61.4 ps, miller_0)
    79 passed, 0 failed

===============================  ==========  ================  ==========
Figure (ps)                      Baseline    Chip's wires      Loss
===============================  ==========  ================  ==========
setup, func SS, worst            +18.7       +18.7             0.0
setup, func SS, row turn         +73.6       +60.6             13.0
setup, func SS, worst chain      +208.5      +208.8            -0.3
setup, func SS, largest loss     --          --                15.1
setup, shift SS, worst           +4601.0     +4600.4           0.6
hold, func FF, worst             +8.0        +8.0              0.0
hold, func FF, row turn          +162.6      +162.6            -0.1
hold, func FF, worst chain       +97.4       +97.6             -0.2
hold, func FF, largest loss      --          --                1.2
top flip-flops, latency, SS      --          +1.3 to +1.7      --
tile flip-flops, latency, SS     --          +2.7 to +3.0      --
block skew, SS                   40.1        38.7              --
block skew, FF, factor 2         18.6        17.8              --
===============================  ==========  ================  ==========

The largest losses are the row turn's chain inputs of ``u_tile_6``, whose nets from ``u_tile_5``
run under the wires at the east edge (``net1687`` grows by 9.3 ps of stage delay at SS with
1.37 fF of coupling). No victim's stage grows by more than 9.3 ps.

Release 1.3
-----------

``make signoff`` runs the check on the released layout since release 1.3. In
O7 (the release build at ``45fd274``) the wires couple to the same 151 nets
with 92.6 fF, and all 79 items pass. The ECOs of 1.2 and 1.3 moved no cell
and kept M7. The setup figures are those above; the largest hold loss is
0.9 ps at a tile's chain input, against 1.2 ps at ``dac_sample[0]`` on the
1.1 layout, whose output stage release 1.2 changed::

    PASS  setup func SS every endpoint: 113763 endpoints, 0 failing, 0 losing more than 20 ps;
          largest loss +15.1 ps at u_tile_6/west_sum[23]$_DFF_P_/D (+125.5 -> +110.4 ps, miller_2)
    PASS  setup shift SS every endpoint: 113811 endpoints, 0 failing, 0 losing more than 20 ps;
          largest loss +15.6 ps at u_tile_0/g_lane[3].u_lane.linear[18]$_DFF_P_/SI (+8524.5 -> +8508.8 ps, miller_2)
    PASS  hold func FF every endpoint: 113757 endpoints, 0 failing, 0 losing more than 8 ps;
          largest loss +0.9 ps at u_tile_0/west_data[7]$_DFF_P_/D (+95.8 -> +94.8 ps, miller_0)
    79 passed, 0 failed

Rebuilt layout
--------------

The plain target on a layout rebuilt during the reset-constraint work, still with signals on M7,
gave the same picture as the release: 784 nets couple (1,794.2 fF) on 235 tracks, and the result
fails (72 passed, 7 failed).

===============================  ==========  ========================  ==============
Figure (ps)                      Baseline    Chip's wires              Loss
===============================  ==========  ========================  ==============
setup, func SS, worst            +18.7       -28.0 (TNS -496.3, 23)    46.7
setup, func SS, row turn         +73.3       +59.4                     13.9
setup, func SS, largest loss     --          --                        137.6
hold, func FF, worst             -182.8      -209.8                    27.1
hold, func FF, largest loss      --          --                        30.3
top flip-flops, latency, SS      --          +28.8 to +65.2            --
block skew, SS                   41.6        98.0                      --
===============================  ==========  ========================  ==============

Its baseline already fails hold at FF, at the reset synchronizers' clear and set pins
(``core_rst_n`` to ``u_core_reset_sync.u_first/RESETN``, -182.8 ps, and two more), a state of
the reset work in progress that this record does not judge. The worst setup end is the release
gate's enable in the sequencer (+109.6 to -28.0 ps). The coupled tracks are not the release's: 30
tracks couple here only (among them i = 332-333, 503-504, 1083-1084, 1760-1761) and 24 only in the
release, because the block's own M7 wiring moved.

What the chip may rely on
-------------------------

On the layout with the block's signals and clock on M2 to M6, the chip may put switching buses on
all 1,798 reserved tracks at minimum spacing: no path fails, setup loses at most 15.1 ps and hold
1.2 ps, and the clock moves by at most 3 ps at any register or tile pin. This holds for the top's
wiring only, within what is left out below, and for that layout; the target has to be run again on
the layout that is finally signed off.

On the release 1.0 layout the block fails setup by 35 ps and hold by 6 ps with wires on every
track. The quiet run left the 233 tracks that couple empty and drew the other 1,565::

    i = 0, 10-12, 15-17, 20-22, 26-28, 31, 34-35, 45, 78, 205-599, 602-854, 857-985, 988-1115,
        1119-1375, 1378-1635, 1642-1768

With wires on all of these at factor 2 and 0, nothing fails, setup loses at most 9.6 ps and hold
1.0 ps (43 passed, 0 failed). A chip built around release 1.0 may use only these tracks. The list
belongs to that layout: the rebuilt one coupled on other tracks.

What this leaves out
--------------------

- The switching direction per path. A path is timed with one factor for the launch clock, the
  data and the capture clock alike. The worst case for setup, a late launch clock (2) with an early
  capture clock (0), and the like for hold, is not timed.
- Glitches and noise on quiet victims, and the slew the aggressors impose, since the timer has no
  noise analysis.
- The tiles' interior. The tiles (M1 to M6) are extracted alone, as sign-off does, so the coupling
  of the wires over the tiles to the tiles' own wiring below is not counted. Most of the quiet
  tracks run over the tiles.
- The other slices' actual drivers, slews and timing windows. Every wire is taken as switching at
  the worst moment.
- Couplings under the extractor's 0.1 fF threshold, which it grounds at factor 1. A side extraction
  of the release layout with ``-coupling_threshold 0`` found 1,947.7 fF between the wires and 2,429
  block nets, so 221.8 fF (11%) is counted at 1 instead of 2, at most 2.2 fF on one net.
- A quiet or tied neighbour (factor 1) was not timed.
- The port budgets follow the mean clock arrival of each session, as in sign-off, so a later
  column clock moves the block's port timing with it. The chip sees that shift at the block's
  ports, and the block's timing models of the hand-off do not include it.
