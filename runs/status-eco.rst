Release 1.6: staging busy from the take, by a functional ECO on both grades
============================================================================

In release 1.5.1 the staging-busy register followed the group marks alone.
A mark is set at the end of the cycle after ``set_valid``, which is one cycle
after the take, so for the two cycles after the take had lowered the queue
level a STATUS read showed neither the level nor staging busy (design
review, row Z16). The RTL change (``f89c48f``) registers staging busy from
the marks, ``set_valid`` and the take. Both grades share the RTL, so the
change went onto both grades' routed 1.5.1 tops by scripted ECO stages
(``flow/status.mk``, the plan's section Release 1.6 by functional ECO).

Runs B15 to B19 are ``make status`` and ``make GRADE=g16 status`` on the
working trees between ``df54387`` and ``600be8f``; S26 to S30 are the
sign-off command's ``--only`` runs on their layouts. Every B run started
from the 1.5.1 DEFs, rebuilt bit for bit (``fe7f14b1`` at 1.5 GHz,
``bf93c8e4`` in G16), and the flow's own timing gave the 1.5.1 figures in
each: the router's extraction does not see the paths below, so each layout
was judged by the sign-off command's slack check.

Tries
-----

===  ====================================================  ==========================  ==========================
Run  Edit                                                  1.5 GHz, setup at SS        G16, setup at SS
===  ====================================================  ==========================  ==========================
B15  the whole cone copied from a resynthesis of rtl/,     -172.9 ps (S26)             -78.6 ps (S26)
     152 cells added, 150 removed (G16: 150, 149)
B16  an OR3 behind the old inverter, the reset from its    not run to its end          -26.3 ps (S27)
     register's QN
B17  a NAND2 in place of the inverter, the reset from      +13.8 ps (S28)              +14.4 ps (S28)
     its register's QN, gates at the centre of their
     neighbours
B18  B17 with the reset from the mark tree's AO32          -49.2 ps (S29)              -4.2 ps (S29)
B19  an inverter and an OAI21 beside set_valid's           +38.1 ps (S30)              +14.4 ps (S30)
     register, the reset from set_valid's AND2, the
     NAND2 beside the staging-busy register
===  ====================================================  ==========================  ==========================

- **B15.** The patch of release 1.2 copies the new cone of every end whose
  leaves changed. The resynthesis merged ``set_valid`` and the take into the
  first level of the 512-mark AND tree, so the whole tree was copied at its
  synthesized sizes, and the path from ``set_valid`` ran through five
  levels of x1 gates spread over the mark banks::

    u_scheduler.u_sequencer.set_valid$_DFF_P_/QN   0.4755
    rebuffer1113/Y (BUFx2, fanout 15)               0.6104
    status_cell_68/Y (AND5x1)                       0.7424
    ...
    u_scheduler.u_sequencer.staging_busy$_DFF_P_/D  1.1797   slack -0.1729

  The patch also wanted 33 ends of the register port (G16) whose cones in
  the resynthesis no longer read ``reg_req``, all of them equal in function.
  ``frozen`` failed on the patch's ``spare_*`` exception, which matched no
  change.
- **B16.** The mark tree's path already ended at the inverter with little
  to spare at 625 ps, and the OR3x1 behind it added 95 ps: ``g_mark_bank[7]``
  to the staging-busy register missed by 26.3 ps.
- **B17.** With the inverter replaced by a NAND2, the mark tree's path gained
  nothing, and G16 passed. At 1.5 GHz the NOR2 on the scheduler reset
  register's QN loaded the register that drives the sample count's reset
  paths, which fell from +38.1 to +13.8 ps.
- **B18.** The reset taken at the mark tree's AO32 moved the NOR2 to the
  centre of that reset branch's loads, 80 um from ``set_valid``'s register,
  whose QN then drove 15.9 fF with a slew of 209 ps, and 1,137 inputs of the
  mark banks missed.
- **B19.** ``eco::place_beside`` puts the two gates that read ``set_valid``
  beside its register, and the take and the reset are read where
  ``set_valid``'s AND2 reads them. Every setup and hold slack of both modes
  at SS, TT and FF is that of release 1.5.1 at G16; at 1.5 GHz the worst
  setup is S25's +38.1 ps and the worst hold S25's +9.1 ps.

Layout of B19
-------------

=========================================  ====================  ====================
Figure                                     1.5 GHz               G16
=========================================  ====================  ====================
cells added (frozen)                       4                     3
cells removed (frozen)                     1, the inverter       1, the inverter
cells moved or resized (frozen)            0                     0
nets rerouted (frozen)                     160                   8
router violations (ECO stages)             0                     0
setup, func SS / TT / FF                   +38.1 / +142.1 /      +14.4 / +106.5 /
                                           +187.8 ps             +156.1 ps
hold, func SS / TT / FF                    +22.7 / +15.1 /       +27.3 / +16.7 /
                                           +9.1 ps               +9.4 ps
=========================================  ====================  ====================

At 1.5 GHz the hold stage gave one delay buffer to the scan input of
``late_q``, which the 1.5.1 layout left 0.3 ps under the stage's 10 ps
margin in the flow's timing, and the router moved the wires of 160 nets to
fit the four cells' pins; G16 needed no hold buffer. ``equiv``, ``rtl``,
``structure``, ``crossings`` and ``frozen`` passed at both grades in S30,
and ``make eq-top`` proved both grades' final netlists equal to ``rtl/``.
The release build of both grades is in ``doc/release.rst``.
