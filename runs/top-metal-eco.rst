Release 1.3: the staging registers by a metal-only ECO
======================================================

Release 1.2 cleared the staging registers (``SEG_WORD0`` to ``SEG_WORD3``,
``GAIN_INDEX``, ``GAIN_WDATA_LO/HI``) on a core reset, so a ``SEG_PUSH`` or
``GAIN_WRITE`` that the register port sent again after the reset pushed an
all-zero segment or wrote a zero gain word (design review, row W8). Release
1.3 takes the reset off those registers. The base layers of release 1.2 are
made, so the change went into its routed top by rewiring placed gates and
spare tie cells only (``flow/metal.mk``, ``flow/top/eco_metal.tcl``,
``flow/common/metal_edits.tcl``). The tile is release 1.2's.

Start
-----

``make metal`` first rebuilds releases 1.1 and 1.2 from their RTL, which
``make release-src`` derives from ``rtl/`` by the patches in ``eco/``, and
checks each start against ``eco/start.sha256``. The checksums of 1.2's routed
DEFs came from the working build that the 1.2 release matched byte for byte::

    c0382c1ba2ab04a8...  build/yushan_dds_eco/final.def
    5269d8233cb7a5c3...  build/yushan_tile_eco/final.def

With the RTL of both releases derived from ``rtl/`` into ``build/src``, the
synthesized netlists of 1.1 and the 1.2 patch came out unchanged, and none
of the layout stages ran again: the four DEFs equal their checksums (B14).

Rewiring
--------

The stage walks back from the D pins of the 200 staging registers and the
enables of their six clock gates, through gates up to the first register, and
lists every gate input whose net comes from the core's reset register
``reg_file_rst_n`` through buffers and inverters. Each such gate must drive
only those ends, or the stage stops. From the stage's log (B14)::

    eco_metal: _18245_ AO21x1_ASAP7_75t_R B tied to 0 by spare_tie_c2_lo
    eco_metal: _20736_ AO21x1_ASAP7_75t_R B tied to 0 by spare_tie_c3_lo
    eco_metal: _20754_ AO32x1_ASAP7_75t_R A2 joined to A1
    eco_metal: _20760_ AND2x2_ASAP7_75t_R B joined to A
    eco_metal: _20763_ NOR2x1_ASAP7_75t_R B joined to A
    ...
    eco_metal: 40 pins rewired, 2 tie cells used (spare_tie_c2_lo spare_tie_c3_lo)
    eco_metal: 46 nets to route
    eco_metal: 0 router violations

29 AND2, 3 NOR2 and one AO32 masked the data with the reset; each such pin
now joins the other input of its AND or OR group, which gives the same
function. Seven AO21 ORed the reset into the six clock gates' enables and
the ``GAIN_INDEX`` load; their B inputs are tied low on the tie-low nets of
spare clusters 2 and 3, the nearest. No spare gate was needed, so every
cluster keeps its mix and every site its reach (``make check-spares``).

The first tries failed in the stage and changed nothing:

- The cone walk stopped at four gates, while the state decode in front of
  the clock gates' enables is deeper; it now goes to twelve.
- The spare tie nets and tie cells are dont_touch; the stage clears that
  flag for the connection and sets it again.
- A tie-high cell was taken for the AO32's A2 input, with a wire to the cluster;
  the rule of joining another input of the same group replaced it.
- The detailed router stopped (DRT-0073, no access point for 117 pins) with
  the signal layers cut to M2 to M4. The router needs every layer to reach
  the pins of the nets that it leaves alone, so the layers stay M2 to M6 and
  the global router loses the capacity of M5 and M6 instead. The detailed
  router still used M5 and M6 for some of the 46 nets, so the ``[frozen]``
  section holds M7 to M9 and their vias, not M5 and M6.

Equivalence
-----------

Sign-off's ``equiv`` compares the layout with the resynthesis of ``rtl/``
by release 1.1's script and settings (``build/yushan_dds_metal/synth.v``). A
first run compared it with release 1.2's synthesized netlist rewired by the
same script (``synth_patched.v``, as 1.2 did, since 1.2's check had left one
multiplier register undecided against its resynthesis), and passed in 135 s
(S15). Against the 1.3 resynthesis every point was proved as well, in 624 s
(E1)::

    registers pass 4189 of 4189 registers' next states proved equal to the synthesised netlist
    macros pass 1380 of 1380 macro inputs proved equal to the synthesised netlist

so the configuration now names the resynthesis, and the rewired copy of
1.2's netlist is no longer made. ``rtl`` compared the layout with ``rtl/``
and rests 30 of 13,997 compare points, the table's multiplier products, on
random cycles, as in release 1.2. ``make eq-top`` proved the layout equal to
``rtl/`` in 27 s.

Runs
----

B14 is ``make metal`` in the working tree at ``491f700``, with the flow's own
extraction. S15 is the block's sign-off on B14, every check but the
function group, with the bench's function checks in a second run; neither
recorded. Worst slack in ps from the stage's own extraction, before and
after the rewiring in one session:

==============================  ==========  ==========  ==========  ==========
Paths                           SS setup    SS hold     FF setup    FF hold
==============================  ==========  ==========  ==========  ==========
whole top, release 1.2          +68.9       +13.8       +208.1      +10.0
whole top, release 1.3          +68.9       +13.8       +208.1      +10.0
staging registers, 1.2          +295.8      +61.3       +468.7      +30.7
staging registers, 1.3          +292.5      +51.8       +466.6      +25.8
==============================  ==========  ==========  ==========  ==========

The staging registers lose up to 9.5 ps of hold at SS, since the joined
inputs load the data nets, and keep more than 25 ps at FF. S15 passed every
check that it ran, ``frozen`` with::

    cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=46

and ``base_layers``, ``placement``, ``pins``, ``pin_order``, ``outline``,
``ports``, ``clock_tree`` and the layers M7, M8, M9, V6, V7 and V8 with no
change. The block's worst slack is that of release 1.2 (S14): setup
+36.0 ps at SS and hold +9.1 ps at FF in both modes. ``record`` passed
against the figures of release 1.2, and the bench's figures moved by at
most 1.4% (every program now writes the staging registers after power-up).
Its ``goals`` item failed only for want of the bench's figures in that run.

Release runs
------------

S18 is the block's whole run of release 1.3 with the release bars, in a
clean checkout of ``45fd274`` (``doc/release.rst`` gives the earlier builds,
S16 and S17, which gave the same figures): SIGNOFF PASS, 31 checks.
``frozen`` gave the figures of S15 and kept every item; ``equiv`` proved the
layout against the resynthesis in 570 s; the
mutant draw caught 28 of 30 and 20 of 20 in control logic, with the two
survivors of release 1.2. Worst slack in ps, before (S14, release 1.2) and
after (S18):

=====  ======  ======  ========  ========  ========  ========
Mode   Corner  Check   Before    After     Recovery  Removal
                                           after     after
=====  ======  ======  ========  ========  ========  ========
func   SS      setup   +36.0     +36.1     +66.2     +70.1
func   SS      hold    +22.7     +22.7     --        --
func   FF      setup   +193.2    +192.6    +187.6    +21.7
func   FF      hold    +9.1      +9.1      --        --
shift  SS      setup   +4599.7   +4599.7   +7399.1   +70.1
shift  SS      hold    +22.7     +22.7     --        --
shift  FF      setup   +4786.7   +4786.7   +7501.1   +21.7
shift  FF      hold    +9.1      +9.1      --        --
=====  ======  ======  ========  ========  ========  ========

The own checks O7 timed the staging registers flat across both levels with
sign-off's parasitics, over their 200 D pins and six clock-gate enables:
setup +214.0 ps at SS and hold +46.1 ps at FF, the same in both modes::

    PASS  staging setup func SS: worst slack +214.0 ps over 206 pins (u_reg_file.state[0]$_DFFE_PP_/QN -> u_reg_file.gain_index[3]$_DFFE_PP_/D)
    PASS  staging hold func FF: worst slack +46.1 ps over 206 pins (u_reg_file.gain_index[2]$_DFFE_PP_/QN -> u_reg_file.gain_index[2]$_DFFE_PP_/D)

Not checked
-----------

- M5 and M6 are not held: the detailed router moved wires of some of the 46
  nets there, so only M7 to M9 and their vias are frozen.
- The staging registers' paths before the change were timed by the stage
  only; sign-off's level has them after the change (O7).
- A resent push whose start lies far ahead of the restarted count (design
  review, row X1) had no bench run when 1.3's layout was made. The
  ``far_start`` run, added with release 1.3's commit ``45fd274``, covers it:
  ``make check-far-start`` passes on ``rtl/`` and fails on release 1.2's RTL
  (O7).

