Power recovery for release 1.4
==============================

Release 1.4 aims at a block power 10% below release 1.3's 247.3 mW (S18) on
the same workload, window, corner and period, that is at most 222.6 mW. The
breakdown (``power-breakdown.rst``, P1) puts 87% of the block in the twelve
tiles, and 56% of the tile in registers and the clock tree, which run in
every cycle of the workload. Three attempts were made, each following from
the breakdown. The first is in the release; the other two are trial runs.
None reaches the aim. The release gives 244.2 mW (S21, and the release
build's S23), and attempt 3's saving on top of it would give about
238.7 mW (3.5% less).

Attempt 1: threshold swaps on the routed layouts
------------------------------------------------

R1 (``make power-bound`` on release 1.3's routed tile with T23's workload
activity) bounds what a stage on the routed database can recover. Its
session reads T23's figure exactly:

.. code-block:: text

   power_bound: as routed, 17.917 mW at TT (internal 11.056, switching 6.809, leakage 0.0525), setup 18.5 ps at SS
   power_bound: 8238 cells changed (rvt), 17.252 mW at TT (internal 10.573, switching 6.665, leakage 0.0146), setup -315.3 ps at SS
   power_bound: 1430 cells changed (size), 17.815 mW at TT (internal 11.050, switching 6.721, leakage 0.0441), setup -216.5 ps at SS

So the stage swaps thresholds only (plan, Power recovery). Its first runs
went wrong twice before the stage that the release builds.

- **T24**, the tile with registers swapped too, on the working tree before
  ``84a47a9``: 6,059 swaps, all of sign-off's checks passed but ``record``,
  since the power fell from the recorded 17.915 to 17.495 mW (2.4%). Setup
  +19.0 ps at SS, hold +8.7 ps at FF.
- **S19**, the top's ``frozen``, ``slack``, ``electrical`` and ``clocks`` on
  the first top stage: setup failed by 101.2 ps at SS, 1,647 ends missing.

  .. code-block:: text

     fail setup/func/SS: -0.10122 ns (at least 0), u_scheduler.u_sequencer.apply_tag[2]$_DFFE_PP_/QN to u_scheduler.u_sequencer.due_q$_DFF_P_/D; 1647 of 9590 endpoints miss

  The stage's session had read the same path at +101.2 ps. Its extraction
  was the router's own, which gave the sequencer's wide nets about half the
  capacitance of sign-off's (6.8 against 11.6 fF on ``_21085_/Y``, 9.9
  against 22.9 fF on ``rebuffer285/Y``), and the clock arrived 77 ps earlier
  at the launching register. The top's stage now reads its start extracted
  as sign-off extracts it (``flow/common/extract.tcl``), and both levels'
  sessions read sign-off's copy of the clock gate's Liberty, so that the
  registers behind gates are timed. With that the session reads the top's
  worst setup at +32.6 ps against S18's +36.1 ps, and hold at +9.1 ps, as
  S18.
- **S20**, the same checks on the top after that fix: every check passed,
  setup +37.9 ps at SS and hold +9.7 ps at FF, but two figures fell below
  S18's. Setup at FF went from +187.6 to +183.4 ps on ``core_rst_n`` into the
  reset synchronizer, whose input buffer and flip-flop had been swapped, and
  shift-mode setup at SS from +4599.7 to +4599.5 ps on the scan path from
  ``u_tile_9`` to ``u_tile_10``, through the tile's model: the tile's swapped
  registers had changed its clock tree's loads by a little. The stage now
  keeps every register, so no clock arrival changes, and every cell on a
  port's path at both levels.

The release's stage then gave, in its logs:

.. code-block:: text

   eco_power: 5512 cells on the paths of the ports kept
   recovery: start setup 18.6 ps at SS, hold 7.9 ps at FF
   recovery: 7804 candidates, 4985 kept by name, 0 on no timed path
   recovery: L->R 2457 / SL->L 619 / SL->R 707
   recovery: 3783 swaps kept, 0 taken back, setup 18.8 ps at SS, hold 7.9 ps at FF
   eco_power: 5342 cells on the paths of the ports and next to the SRAMs' and tiles' pins kept
   recovery: start setup 32.6 ps at SS, hold 9.1 ps at FF
   recovery: L->R 1258 / SL->L 222 / SL->R 632
   recovery: 2112 swaps kept, 0 taken back, setup 33.2 ps at SS, hold 9.1 ps at FF

T25 is the tile's whole sign-off of that stage and S21 the block's, both
made on the working tree whose stages were committed in ``84a47a9``, and
both SIGNOFF PASS (29 and 31
checks). Every setup and hold slack of both modes at SS, TT and FF is equal
to release 1.3's or higher. ``frozen`` found no cell added, removed or moved
and no net rerouted at either level. The release build's T27 and S23 gave
the same figures and DEFs.

==========================  ===========  ===========  ===========  ===========
Figure                      1.3 (T23)    1.4 (T25)    1.3 (S18)    1.4 (S21)
==========================  ===========  ===========  ===========  ===========
power (mW)                  17.917       17.659       247.3        244.2    
internal (mW)               11.055       10.851       20.674       20.648      
switching (mW)              6.810        6.765        2.217        2.212        
leakage (mW)                0.053        0.043        0.417        0.409      
registers (mW)              7.760        7.750        3.212        3.211  
other logic (mW)            7.775        7.528        1.405        1.366   
clock tree (mW)             2.382        2.382        2.114        2.114    
cells resized               --           3,783        --           2,112      
setup, func SS (ps)         +18.7        +18.8        +36.1        +38.1    
hold, func FF (ps)          +8.0         +8.0         +9.1         +9.1    
==========================  ===========  ===========  ===========  ===========

The tile's power by unit (``make power-breakdown``, the five lanes summed),
before and after:

=========================  ========  ========  ========
Unit (mW)                  1.3       1.4       change
=========================  ========  ========  ========
evaluators                 7.248     7.143     -0.105
amplitude multipliers      4.725     4.611     -0.114
tone registers             2.426     2.399     -0.027
clock tree and gates       2.382     2.382     0
chain                      1.012     0.998     -0.014
ports and other cells      0.126     0.126     0
=========================  ========  ========  ========

The slack that the swaps spent, as endpoint counts by slack in ps from the
own sessions on the 1.3 and 1.4 layouts (``make power-breakdown``; worst over
SS and FF, so setup is SS's and hold nearly always FF's). The tables by unit
are in ``build/power_breakdown``:

=====================  ====  =====  =====  =====  ======  =======  =====
Ends                   0-10  10-20  20-30  30-50  50-100  100-200  >200
=====================  ====  =====  =====  =====  ======  =======  =====
tile setup, 1.3        0     2      119    2113   3153    927      6970
tile setup, 1.4        0     1      301    2249   3176    803      6754
tile hold, 1.3         30    2805   3473   5261   1621    90       4
tile hold, 1.4         30    2816   3420   5272   1611    131      4
top setup, 1.3         0     0      0      19     187     4771     8906
top setup, 1.4         0     0      0      119    1976    3036     8752
top hold, 1.3          10    2357   2309   3346   3973    1786     62
top hold, 1.4          10    2364   2283   3305   4028    1791     62
=====================  ====  =====  =====  =====  ======  =======  =====

In the tile 182 more ends lie between 20 and 30 ps, on the floor of 28 ps;
the wall of the multiply stages stays where it was. At the top the swaps
moved about 1,800 ends from 100 to 200 ps down to 50 to 100 ps, far above
the floor. Hold moved little at either level, since only the hold through a
swapped cell and its drivers was allowed to change and never below the
level's worst.

The tile gains 1.4%, well short of R1's 3.7%, because most paths through the
multiply stages end between 30 and 50 ps, so that each path takes only a
few RVT cells, and because the registers and the port paths keep theirs.

Attempt 2: the tile re-implemented from the same RTL
----------------------------------------------------

A2 is ``make tile`` in a scratch worktree of ``1f939b2`` with
``TILE_LEAK_PRICE=0.5`` in place of 0.1, so that synthesis counts an SLVT
cell 50% larger than its LVT twin, and ``TILE_UTILIZATION=0.722``, which gives
the same 50.112 x 99.36 um outline from the larger netlist. Its power is
sign-off's ``power`` check alone (``--only power``) on a copy of the tile's
configuration without ``[frozen]``.

==========================  ===========  ===========
Figure                      1.3 (T23)    A2
==========================  ===========  ===========
SLVT at placement           --           1,359 (6.5%)
cells after routing         22,716       23,481
utilization after routing   76.0%        77.4%
setup SS / hold FF (ps)     +18.7 / +8.0 +17.2 / +8.5 (the flow's own extraction)
power (mW)                  17.917       17.923
internal / switching (mW)   11.055 / 6.810  10.972 / 6.910
==========================  ===========  ===========

The higher price moved cells off SLVT, which lowered internal power by
0.08 mW, but repair added 765 cells to close timing and the wires grew, so
switching rose by 0.10 mW. A re-implementation that keeps the timing gives
back what the thresholds save.

Attempt 3: the SRAMs' clocks gated by their enables
---------------------------------------------------

A3b changes the RTL of the three SRAM wrappers, in a scratch worktree of
``1f939b2`` that is not committed: each clock pin of each SRAM goes through
the project's clock gate (``yushan_clock_gate``) enabled by the port's own
enable (``chip_enable``, ``read_enable``, ``write_enable``), with ``scan_en``
as its test enable (``runs/excerpts/power_a3_sram_clock_gates.patch``, for
``patch -p1``). The function is the same, since an SRAM does nothing on a
clock edge without its enable. The top was re-implemented from ``rtl/`` with
and without the change (A3b and A3a, ``make top`` with ``TOP_BASE_RTL`` set to
``rtl/``), each with release 1.1's tile views, and each judged by sign-off's
``power`` check alone with T23's tile at 17.917 mW, from a copy of the
block's configuration whose ``[files]`` name the re-implemented top, without
``[frozen]``, and whose tile macro names T23's run as its report.

==========================  ===========  ===========  ===========
Figure                      1.3 (S18)    A3a          A3b
==========================  ===========  ===========  ===========
power (mW)                  247.3        247.2        241.8
SRAMs' views and tiles (mW) 240.6        240.6        235.1
top cells (mW)              6.7          6.7          6.7
setup SS / hold FF (ps)     +36.1 / +9.1 +62.3 / +10.0 +59.1 / +10.0 (the flow's own extraction)
==========================  ===========  ===========  ===========

Gating the SRAMs' clocks saves 5.5 mW (2.2%): the segment queue's 4.0 mW
nearly all, and an eighth of the table's and the mirror's. A3a and A3b were
not signed off beyond ``power``, and the gates delay the SRAMs' clocks by a
gate, which the hold into the SRAMs' inputs and the setup from their outputs
would have to absorb. Making the change in the released top would need a
functional ECO with new clock gates beside the SRAMs, or a re-implemented top
without ``[frozen]``; release 1.4 does neither.

What limits the target
----------------------

- 87% of the block is the tiles, and 56% of the tile is registers and clock
  tree, which the workload clocks in every cycle: each lane evaluates one
  tone a cycle, and 92% of the registers are already behind gates.
- A threshold swap saves at most 3.7% of the tile with timing ignored (R1),
  and the slack wall of the multiply stages lets the stage take 1.4%.
- Re-implementing with fewer SLVT cells (A2) gains nothing, since repair
  adds cells and wire.
- The largest RTL gain that the breakdown shows, the SRAMs' clocks (A3),
  is 2.2% of the block.

With attempt 1 in both levels (S21, 244.2 mW) and attempt 3's 5.5 mW on
top, the block would be about 238.7 mW, 3.5% below release 1.3, against the
10% aimed at.
The target stays open in the README and the release notes.

Not checked, and what the swaps cost
------------------------------------

- Below the worst slack the swaps spent margin by design: the staging
  registers that release 1.3 rewired keep +169.1 ps of setup at SS in flat
  timing, against +214.0 ps in 1.3 (O8, O7), and at the top about 1,800
  ends moved from 100 to 200 ps into 50 to 100 ps.
- The stage checks the setup through each swapped cell and the hold through
  it and its drivers, not the setup through its drivers; every twin's lower
  input capacitance is the argument (design review, row Y2), and sign-off
  found every slack at or above 1.3's.
- The sign-off power leaves out glitches (its activity comes from a run
  without cell delays), before and after alike.
- A2 and A3 were judged by sign-off's ``power`` check alone; their timing is
  the flow's, and A3's gates were not timed into the SRAMs at sign-off.

