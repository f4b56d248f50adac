Release 1.2: the reset crossings by a functional ECO, and spare cells
=====================================================================

Release 1.1 was signed off, and design review rows V1, V2 and V4 needed an
RTL change: the ready synchronizers cleared both stages from the other
domain's reset, and ``dac_valid`` and ``reg_ack`` were gated by the
synchronized resets. The change went into the routed 1.1 databases by
scripted ECO stages (``flow/eco.mk``), with every 1.1 cell locked, and spare
cells went into both levels' free sites for later fixes. The RTL and bench
change is ``eco/reset_crossings.patch``, applied to a copy of ``rtl/`` and
``tb/``.

Start
-----

``make eco`` first builds release 1.1 from its committed files and checks
the routed DEFs against ``eco/start.sha256``, the checksums of the 1.1
release build::

    9955ea58f596dc79...  build/yushan_tile/final.def
    69b0b23264e418bd...  build/yushan_dds/final.def

The comments of ``constraints/yushan_dds_resets.sdc`` and the chain traces'
exclusion of spare cells changed files that the 1.1 flow reads; both rebuilds
gave the same DEFs, byte for byte. A tighter bound on the resets' assertion,
one period in place of two, was tried and dropped: the timer counts the
launching clock's 426 ps insertion into that bound, so the top's global route
showed -144.7 ps at SS and the 1.1 layout would no longer rebuild.

Patch
-----

``flow/common/eco_patch.py`` compared the routed 1.1 top netlist with the
resynthesized one, end by end (register inputs, output ports, macro inputs),
by the leaves of each end's cone and, where those agree, by function on 256
random leaf values. On the release build (B13)::

    eco_patch: 0 ends with the same leaves but another function
    eco_patch: 149 ends changed, 4 registers added, 348 cells added, 380 cells removed

The changed ends are the register port's registers (new reset and new
ready flag), the core side's registers that read the ready flag (the access
state, its capture registers and the acknowledge), the second stage of each
ready synchronizer (its clear is tied off), the new registers, and
``reg_ack`` and ``dac_valid``. The 380 removed cells are the 1.1 gates and
hold buffers that drove only those ends. The two new reset registers of the
register port are taken as scan flip-flops and spliced into the ``reg_clk``
chain, which grows from 84 to 86 flip-flops.

Runs
----

B12 and B13 are ``make eco`` on the working trees at ``ffcae50`` and
``9646a46``, with the flow's own extraction. The top's stages in B13, the
release's layout:

==============================  ==========  ==========  ==========  ==========
Stage                           SS setup    SS hold     FF setup    FF hold
==============================  ==========  ==========  ==========  ==========
1.1 final (start)               +68.9       +13.8       +206.2      +10.0
functional change, routed       +68.9       +13.8       +208.1      +2.9
hold repair, 42 delay buffers   +68.9       +13.8       +208.1      +10.0
final (fill, views)             +68.9       +13.8       +208.1      +10.0
==============================  ==========  ==========  ==========  ==========

The functional stage placed the 348 cells with the 22,944 placed cells of
1.1 locked (``0 cells of release 1.1 moved or changed``), routed the 664
nets that the change touched and the 9 tie nets of the spares, and the
router left no violation. The 42 ends under the hold repair's 10 ps margin
at FF were register port inputs whose 1.1 hold buffers went with the cones
they sat in. The tile's spare stage
added its spares, and the tile's route stage routed their 8 tie nets with
no violation and the tile's slack unchanged (+15.7 ps setup at SS, +8.5 ps
hold at FF, flow extraction).

S12 was the sign-off command's logic checks on B12's first layout (working
tree). ``frozen`` failed::

    fail placement: 11 changes: _20782_ (was 21.384 66.42 MY, is 21.492 66.42 MY),
    hold6026 (was 20.52 65.07 MX, is 20.682 64.8 R0), ...

The hold repair, reused from the 1.1 flow, legalized with every cell free,
and moved 11 cells of 1.1 beside its new buffers. It now locks every placed
cell but its own new buffers around that legalization
(``ECO_LOCK_PLACED``). The same run passed ``rtl``, ``structure`` (the
spares need no entry) and ``crossings`` with the three-stage synchronizers.

S13 was the block's whole run on B12. ``frozen`` passed, and two checks
failed::

    fail port_buffers: 51 ports meet logic with no buffer or pad between: reg_addr[0], ...
    error registers: 1 of 4189 registers' next states are undecided: u_scheduler.u_table.product[0][9]

The copied cones read the port nets, not the input buffers' outputs, which
the 1.1 logic reads; they now read the buffers (B13), and the hold repair
then needed 42 delay buffers instead of 100. A first try at that removed the
input buffers themselves, since the sweep of dead gates did not count the
copies' reads, and left 50 copied gates with an open input (``structure``,
``equiv`` and ``rtl`` failed in a logic run); ``tests/test_eco_patch.py``
now holds that case. The undecided register is one of the sequencer's
multiplier outputs: the full resynthesis rebuilt the multipliers in another
form, which the equivalence check did not prove equal within its limits.
The synthesized netlist of 1.2 is now release 1.1's with the same patch
(``synth_patched.v``), whose logic outside the change has the layout's
structure; ``rtl`` compares the layout with the patched RTL, and ``make
eq-top`` proves it equal to that RTL. A logic run on B13 then passed
``structure``, ``frozen``, ``equiv`` (in 143 s), ``electrical``,
``crossings`` and ``rtl``.

T18 was the tile's whole sign-off on the spares' layout. Every check passed
but ``record``: the bench of 1.2 prints three new figures (the reset points
of ``reset_phases``) and the worst acknowledge latency rose from 6 to 7
``reg_clk`` cycles, with the new runs. T19 renewed the tile's figures with
``--record`` and gave SIGNOFF PASS.

Sign-off figures
----------------

S14 is the block's whole run of release 1.2, from a clean checkout of the
release commit, with the release bars: SIGNOFF PASS, 31 checks, and
``frozen`` passed with these figures against the routed 1.1 DEF::

    cells_added=570 cells_removed=380 cells_resized=0 cells_moved=0 nets_rerouted=1406

The added cells are the change's 348, the hold repair's 42 delay buffers,
the 171 spares and their 9 tie-low cells (the tie-high cells, which have no
net, are not counted); the removed ones are the 380 that the patch
lists, which ``eco/yushan_dds.frozen.toml`` excepts by name. The tile's
release run T20 passed ``frozen`` with only the spares excepted (placement,
logic, pins, pin order, outline, ports and clock tree kept).

Worst slack in ps at the block, before (S11, release 1.1) and after (S14),
sign-off's extraction with 5% OCV:

=====  ======  ======  ========  ========  ========  ========
Mode   Corner  Check   Before    After     Recovery  Removal
                                           after     after
=====  ======  ======  ========  ========  ========  ========
func   SS      setup   +36.0     +36.0     +66.2     +70.1
func   SS      hold    +22.8     +22.7     --        --
func   FF      setup   +191.9    +193.2    +188.2    +22.2
func   FF      hold    +9.1      +9.1      --        --
shift  SS      setup   +4599.7   +4599.7   +7399.2   +70.1
shift  SS      hold    +22.8     +22.7     --        --
shift  FF      setup   +4786.7   +4786.7   +7501.1   +22.2
shift  FF      hold    +9.1      +9.1      --        --
=====  ======  ======  ========  ========  ========  ========

Recovery and removal at the reset synchronizers were +60.1 / +67.5 ps at SS
and +185.9 / +22.7 ps at FF before (S11).

The own checks of the release (O5) passed 276 items: among them the
reset-domain check on both levels and its failure on the 1.1 top, the spare
cells, the 1.2 bench's failure on the 1.1 RTL, scan shift through the five
chains (86 flip-flops on chain 4), and the resets' arrival at the registers
that sample them, 344.9 ps for ``core_rst_n`` and 125.3 ps for ``reg_rst_n``
at SS.

Not checked
-----------

- The ECO was judged on this change only: the patch's comparison by leaves
  and random function values is not a proof; sign-off's ``equiv`` and
  ``make eq-top`` stand behind it.
- The RTL bench runs without delays, so the layout's edge allowance rests on
  the measured arrival of each reset's assertion (flat timing, own checks).
- O5 compared the tile's views as 1.1 wrote them, which differ from 1.2's by
  at most 0.021 ps in any table value; the rule reads the 1.2 views since
  ``314e9ca``, and O6 repeated the check with them (6.9 ps worst, as in O5).
- The coupling from the reserved M7 tracks was not analysed again on 1.2.
