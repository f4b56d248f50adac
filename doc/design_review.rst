Design review
=============

The plan was reviewed three times, twice before the RTL and once while it
was first written, and its changes for releases 1.1, 1.2, 1.3, 1.4 and 1.6 and the 1.6 GHz grade once more each. Each review had only the requirements and the plan of its
time, worked concrete cases through it, and reported only faults it could
show with a failing case. Every fault below has a fix in the
plan or the interface specification, or says plainly why it has none, and
names the test or run that covers it.

The bench runs are named by their ``+test=`` argument (see the bench section of
the plan). "open" means that no test or run covers the row yet.

First plan
----------

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - With 96 tones running the refresh read the efficiency table every
       cycle at first priority, so a register access to the table never got
       the port and ``reg_ack`` never came.
     - Port priority sequencer, register port, refresh. The refresh drops its
       beat when it loses the port. Table words are written whole from two
       staging registers.
     - run ``workload`` (table writes and reads while every tone runs, with
       the acknowledge bound checked on every access)
   * - R2
     - high
     - 96 segments on one start sample with one commit each took effect over
       190 samples.
     - Staging registers in the tile and one APPLY for each start sample.
     - runs ``workload`` and ``start``
   * - R3
     - medium
     - A refresh beat built from a mirror read just before a segment was
       staged restored the old amplitude after the segment started.
     - A tone is busy from the take until its APPLY has returned. The refresh
       tests the mark at the mirror read and at the send.
     - run ``refresh_race``
   * - R4
     - medium
     - Gated or unreset lanes of inactive tones added stale products into the
       sum.
     - A reset, never-gated active bit per tone, carried down the lane
       pipeline, zeroes the product. A lane is gated only while every active
       bit of it, carried ones included, is 0.
     - run ``tones``; gate-level runs from random starts in sign-off
   * - R5
     - high
     - A core reset during a register access let ``reg_ack`` rise in the
       reset, or a late acknowledge completed the next request.
     - Either reset clears the crossing on both sides. The specification gives
       each reset's outcome in each phase of an access and its minimum length.
     - runs ``reset_traffic`` and ``reset_sweep``
   * - R6
     - medium
     - A sync in a B slot re-phased the chain and paired A and B products
       wrongly.
     - The sync never changes the A and B alternation. The output stage shifts
       by one cycle for a sync in a B slot.
     - run ``sync``
   * - R7
     - medium
     - The queue and the table did not fit beside each other in the west
       column, and the clock pin landed on an SRAM.
     - A y-map of the SRAM stack, with pins beside an SRAM above its
       obstructions.
     - floorplan check in CI
   * - R8
     - medium
     - The row turn had no room between the tiles at the east edge.
     - An east strip of at least 5 um free of cells, with the turn on M5.
     - top global route with no overflow; flat timing O1 (row turn +52 ps
       setup, +157 ps hold)
   * - R9
     - medium
     - Utilization had no stated measure.
     - Tile: scan netlist cell area over the tile core. Top: cells and SRAMs
       over the column.
     - utilization in the floorplan check

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - Tone 0 queued at sample 1000 and tone 1 at 2000 were both pending by
       sample 900, and the broadcast APPLY for 1000 started tone 1 early.
     - Each staged segment carries the tag ``S'[9:0]`` in FREQ and PHASE, and
       an APPLY moves only the pending tones of its tag.
     - run ``start``; model test ``group_apply``
   * - S2
     - medium
     - A segment staged 100,000 samples ahead left its tone busy, without gain
       refresh, for all that time.
     - A segment is taken only within 512 samples of its start.
     - run ``start``; model test ``lead_window``
   * - S3
     - medium
     - A late segment waited for another segment's APPLY, which never came,
       and blocked the queue.
     - A late segment gets ``S' = n + LATE_LEAD`` and its own APPLY.
     - run ``late``; model test ``late_segment``
   * - S4
     - medium
     - With the active bit applied only at the lane's end, old pipeline
       contents leaked into the samples before a start.
     - The active bit travels down the lane with the tone's data.
     - run ``tones``
   * - S5
     - medium
     - Two slices whose sync fell in different slots ended one sample apart.
     - The first A slot after the sync carries count 0 whichever slot the
       sync fell in, so sample 0 leaves ``SYNC_LATENCY`` cycles after the sync
       in both cases.
     - run ``sync``

Review of the revised specification
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - high
     - A core reset during GAIN_WRITE cleared GAIN_INDEX and the write data,
       and the register port's replay wrote zeros into table word 0.
     - SEG_WORD, GAIN_INDEX and GAIN_WDATA registers have no reset, so a
       replayed access repeats exactly.
     - run ``reset_sweep``; the RTL kept the reset on these registers until
       release 1.3 (row W8)
   * - F2
     - medium
     - A lane gated when both state active bits fell froze the last products
       of a stopped tone in the pipeline.
     - The lane's enable includes every carried active bit.
     - run ``tones``
   * - F3
     - medium
     - A group list of 32 made starts one sample apart late after the 32nd.
     - One mark per tag (1,024) in place of the list.
     - model test ``starts_one_apart``; run ``start``
   * - F4
     - medium
     - A busy tone at the head made every segment behind it late.
     - Software rule in the specification: starts of one tone at least
       ``BUSY_SAMPLES + LATE_LEAD`` apart, and a tone's next segment queued
       after the others of the same start.
     - none: a rule for software
   * - F5
     - medium
     - The time of the sequencer's gain read was not stated, so a gain
       written after the take was not seen.
     - The gain is read in the cycle of the take, and gains are written
       before ``S - LEAD_WINDOW``.
     - run ``tones`` (gain steps crossed by chirping tones); the take-cycle
       read itself is not isolated by a test
   * - F6
     - low
     - A start earlier than the previous segment's waited for that segment's
       APPLY.
     - With one mark per tag, every group is sent in its own sample.
     - model test ``out_of_order``
   * - F7
     - low
     - ACTIVE registers covered only 96 tones, and their update time was not
       stated.
     - ACTIVE3 added. The bits change when busy ends.
     - run ``registers``
   * - F8
     - low
     - A take from a full queue and a push in the same cycle had no stated
       outcome.
     - The push is accepted. The first RTL dropped it, because the full flag
       is the registered count; the queue now writes the freed word.
     - unit bench ``make check-queue`` (a push in each cycle from three
       before to three after a take from a full queue, the take cycle
       included) and its test ``test_queue_bench_fails_on_the_frozen_push``,
       which sees the bench fail on the first RTL; run ``queue_race`` at the
       ports, which can't aim at the exact cycle (see
       ``runs/top-queue-full-push.rst``)
   * - F9
     - low
     - Boundaries of busy, of the window and of dropped segments were not
       stated as inequalities.
     - Stated in the specification's sequencer section.
     - model tests ``busy_tone``, ``drop``
   * - F10
     - low
     - ``dac_valid`` was said to pulse every second cycle without the fill
       after reset or the sync gaps; the sync detector's reset value and the
       ack bound's start were open.
     - Reworded. The detector starts high. The bound counts from the cycle
       after the previous acknowledge.
     - runs ``sync`` and ``table_port``
   * - F11
     - low
     - A sync with groups staged started them early or held them for 1.3 ms.
     - Software must sync only with nothing queued or staged.
     - none: a rule for software

Review of the changes for release 1.1
-------------------------------------

The reviewer had the requirements and the plan with its two changes: the
resets' release timed in a window at the pin, and the top's signals and
clock kept off M7. The RTL stays frozen in this release, so a fault that
needs an RTL change is listed with its fix for the next revision.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - V1
     - medium
     - ``core_rst_n`` asserted alone clears the register side's ready
       synchronizer at once, at any point of a ``reg_clk`` cycle. Its output
       feeds the register side's accept logic, which is not in reset, so a
       register there can sample the fall as it changes; ``reg_rst_n`` does
       the same to the core's copy. The bench runs without delays and cannot
       see it.
     - Fixed in 1.2: each ready synchronizer has three stages, and the other
       side's reset clears only the first.
     - ``make check-reset-domains``, rule R1: fails on the routed 1.1 top,
       passes on both 1.2 levels
   * - V2
     - medium
     - The assertion of ``core_rst_n`` drops ``dac_valid`` without regard to
       ``core_clk``, possibly after the output budget, and the serializer
       samples it every cycle. ``reg_ack`` falls the same way with
       ``reg_rst_n``.
     - Fixed in 1.2: both come straight from registers, which take the
       reset on their own clock's edges. The interface specification gives
       the edges (Outputs during a reset).
     - bench, every run: a change away from a rising edge of the output's
       own clock fails; ``make check-reset-bench`` runs it on the 1.1 RTL,
       where it fails
   * - V3
     - low
     - The plan said the other clock's ready synchronizer keeps its value at
       the release because its input is still low. After ``core_rst_n``'s
       release the core's ready flag can rise before the crossing's bound.
     - The plan now gives the reason that holds: the first stage is itself a
       synchronizer stage, and the bound leaves the second stage a whole
       ``reg_clk`` period before it next samples. The constraints' comment
       kept the old wording in 1.1 and gives this reason from 1.2 on, where
       two clean stages follow the first.
     - plan, Reset release
   * - V4
     - low
     - The false path of the release through the bypass and the assertion's
       two-period bound are exceptions inside one clock, and the plan named
       no proof or assertion for them.
     - The false path rests on the equivalence of the final netlist with the
       RTL, in which the synchronized reset is the second stage alone when
       ``test_mode`` is 0 (``make eq-top``). In 1.2 the bound rests on a
       proof: every register that the assertion reaches is the first stage
       of a synchronizer and feeds only registers, so its arrival only
       decides the edge at which the registers behind take the reset.
     - ``make eq-top``; the bound: ``make check-reset-domains``, rule R2,
       which fails on the routed 1.1 top
   * - V5
     - low
     - In the functional mode the block's views keep the arcs at
       ``scan_in[3:0]``, which the block's constraints make false, since one
       view serves both modes. A chip that times the views gets a check
       that does not exist.
     - The integration notes tell the chip to set the same false path
       through the block's ``scan_in`` pins in its functional mode.
     - integration notes, Constraints and hand-off files
   * - V6
     - low
     - The reservation check and the reset figures quoted runs other than the
       release's.
     - The documents quote T17, S11 and O4, whose own checks ran the M7
       reservation check on the release layout. The lag of the synchronizer's
       clock (55 ps) is stated as a figure of the 1.0 layout.
     - O4

Review of the changes for release 1.2
-------------------------------------

The reviewer had the requirements, the plan with its sections on the RTL
change, the reset release, the functional ECO and the spare cells, and the
interface specification's new reset sections. Rows W7 and W8 come from the
project's own checks and bench work on the change rather than from the
review.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - W1
     - medium
     - Counting the constraints' bound of two periods as the assertion's
       arrival, a register reset of four cycles (20 ns) could end before the
       register port's registers take it (sixth ``reg_clk`` edge), so the
       core could take a request raised before the reset. A core reset of
       32 cycles could end before the register side withdraws its request.
     - The specification counts one edge beyond the RTL's, which holds while
       the assertion arrives within one period; the layout's arrival is
       given with each release. The port then takes a register reset by the
       fourth edge. After its own reset the core waits for the request to
       fall, so a request that stayed out is carried out once; the
       specification now says so. The bound itself stays at two periods (one
       period fails on the clock's insertion, and 1.1 must rebuild).
     - ``reset_phases`` (RTL, minimum lengths at every phase); the arrival
       in the release record. Not covered: a bench with the clears delayed.
   * - W2
     - medium
     - The plan kept ``tb/`` as 1.1 froze it, so the new edge counts, the
       late acknowledge and the single execution after a core reset had no
       test.
     - The change's patch carries the bench: the table's edges, the output
       edge check and the outcome of each access in each phase.
     - every bench run; ``reset_phases``; ``make check-reset-bench``
   * - W3
     - medium
     - The two new reset registers of the register port came from the
       resynthesized netlist as plain flip-flops on no scan chain.
     - The ECO takes them as scan flip-flops and splices each into the
       ``reg_clk`` chain in front of the nearest chained flip-flop on its
       clock net (86 flip-flops on chain 4).
     - ``make check-scan``
   * - W4
     - medium
     - The patch compared ends by their leaves only, so a change from
       ``a & b`` to ``a & !b`` would keep the old gate.
     - Ends whose leaves agree are compared by function on 256 random values
       of the leaves, and a differing end is copied. New registers behind new
       registers find their clock through them.
     - ``tests/test_eco_patch.py`` (an inverted input is copied); sign-off
       ``equiv`` and ``make eq-top``
   * - W5
     - low
     - The plan said every site lies within 30 um of a spare cluster and
       that the channel holds no other logic, while the channel's sites are
       up to 324 um away and it holds the clock trunk's taps; it offered a
       threshold swap of a spare as a metal-only change.
     - The plan states the channel's exception and reach and what it holds,
       and drops the swap.
     - ``make check-spares`` (the channel held to 330 um)
   * - W6
     - low
     - The plan called ``ec3f0e8`` the last change to ``rtl/`` and then named
       a later one.
     - Reworded: ``rtl/`` of release 1.1 is that of ``c12ad66``.
     - none: wording
   * - W7
     - medium
     - The first 1.2 RTL had one register after the ``reg_clk`` reset
       synchronizer, and that register fed the register port's logic, so an
       assertion near an edge could reach the logic unsettled.
     - A second register stage, as the core has.
     - ``make check-reset-domains``, rule R2, on the first netlist
   * - W8
     - medium
     - The specification called the staging registers (``SEG_WORD0`` to
       ``SEG_WORD3``, ``GAIN_INDEX``, ``GAIN_WDATA_LO/HI``) kept through every
       reset, but the RTL clears them on a core reset. A ``SEG_PUSH`` that a
       core reset makes the port send again pushes an all-zero segment.
     - Closed in release 1.3: the staging registers have no reset, and the
       specification and plan say so (rows X1 to X9 review the change).
     - ``reset_sweep`` (its staging points); ``make check-staging-bench``,
       which fails on release 1.2's RTL

Review of the changes for release 1.3
-------------------------------------

The reviewer had the requirements, the plan with its sections on the RTL
change of 1.3, the metal-only ECO and the spare cells, and the interface
specification's sections on the registers and resets.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - X1
     - medium
     - A core reset meets a SEG_PUSH whose start lies 600,000 samples
       ahead. The count restarts at 0, the port pushes the kept segment
       again, and it waits at the head of the queue for about 0.8 ms, with
       every later push behind it. Release 1.2 pushed a late zero segment
       instead, and software cannot flush the queue.
     - Pushing the written segment is what release 1.3 is for, so the
       behaviour stays. The specification states how the restarted count
       reads the kept start sample, and that a second core reset after the
       push's acknowledge empties the queue with nothing sent again; the
       integration notes repeat it. Reviewer's alternative (keep the reset on
       the SEG_WORD registers) rejected for that reason.
     - ``reset_sweep``: a push across each reset, the segment against the
       model, with a start in reach of the restarted count. ``far_start``
       (``make check-far-start``): a resent push 6,000 samples ahead waits at
       the head with three pushes behind it, and a second core reset after
       its ``reg_ack`` empties the queue; the run fails on release 1.2's RTL.
   * - X2
     - medium
     - No bench run pushed after a core reset without writing the staging
       registers again, so a mutant that put the reset back would survive.
     - A bench run of its own for the change.
     - ``reset_sweep`` (its staging points); ``make check-staging-bench``
       (fails on the 1.2 RTL, which is that mutant)
   * - X3
     - medium
     - ``rtl/`` and ``tb/`` no longer hold release 1.1's RTL, against the
       rule that a frozen design's RTL stays as it is and an ECO's change is
       a patch applied to a copy.
     - None: release 1.3 asks for ``rtl/`` to hold the released RTL, so that
       a chip team simulates what is in the layout. Releases 1.2 and 1.1 are
       derived by the reverse patches in ``eco/``, and their base layouts
       must still match ``eco/start.sha256``.
     - ``make eco`` (the start checksums), in every CI run and the release
   * - X4
     - medium
     - The plan's timing figures for the ECO came from the stage's own
       extraction, not from sign-off, and no sign-off run of 1.3 was named.
       The router may move clock wires.
     - The release record gives the sign-off runs of 1.3. The frozen check
       holds the clock tree's cells and sinks, the stage reroutes no clock
       net (46 signal nets), and the own clock and views checks run on the
       1.3 layout.
     - the 1.3 release runs (``doc/release.rst``)
   * - X5
     - low
     - A GAIN_WRITE acknowledged before a core reset's pin fell: the
       specification said that the reset clears what it wrote, though the
       efficiency table keeps its words through every reset.
     - Reworded: a staging register and a table word keep the write, a
       pushed segment is lost with the queue.
     - ``reset_sweep`` (a table write across each reset, read back)
   * - X6
     - low
     - The plan's count of rewired pins did not add up (39 against 40).
     - Corrected from the stage's log: 29 AND2, 3 NOR2, one AO32 and seven
       AO21.
     - none: wording
   * - X7
     - low
     - A GAIN_RDATA_LO read after power-up and before any GAIN_INDEX write
       reads an unknown word, which the specification did not say.
     - The specification says so, and asks software to write GAIN_INDEX
       first.
     - none: a power-up read of an unknown value is not compared
   * - X8
     - low
     - A register reset meets a staging write: the host cannot tell whether
       the core carried it out, while the specification said the registers
       keep what software last wrote.
     - They hold the last write that the core carried out; after a register
       reset software writes the register again before the next push.
     - ``reset_sweep`` (register resets over pushes and table writes, the
       staging registers read back)
   * - X9
     - low
     - The tie-low nets of two top clusters now drive seven functional gate
       inputs, while the plan still described them as tying spares only.
     - The plan lists those loads, and ``make check-spares`` takes the used
       tie cells by name and fails on any other spare that drives logic.
     - ``make check-spares``; ``tests/test_spares.py``

Review of the changes for release 1.4
-------------------------------------

The review had the requirements and the plan with its section Power
recovery, in which registers and port paths were not yet kept at the top.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - Y1
     - medium
     - An LVT NAND2 becomes its RVT twin. If ``[frozen]`` compares masters,
       every swap fails; if it does not, nothing shows that a changed cell
       is only a threshold twin of the same drive and footprint.
     - ``[frozen]`` keeps logic, in which only sizes may differ, placement
       and every routing layer, so a twin with another footprint or pins
       would fail it. The stage swaps only masters whose names differ in the
       threshold suffix, and stops if a cell moved.
     - T25 and S21 (``frozen`` passed, cells resized 3,783 and 2,112)
   * - Y2
     - medium
     - A kept cell on the tile's worst path drives a cell with 150 ps of
       slack. If that cell's twin had a higher input capacitance, the worst
       path would slow, which the floor test through the swapped cell does
       not see, and the final check would take back many later swaps.
     - None needed: every higher-threshold twin has a lower input
       capacitance (INVx1 0.620, 0.643 and 0.667 fF in RVT, LVT and SLVT),
       so a swap only speeds up its drivers. The final check stays as a
       guard, and the stage logs what it takes back.
     - the stage's logs in T25 and S21 (0 swaps taken back at both levels)
   * - Y3
     - low
     - At the top, only cells next to the SRAMs' and tiles' pins were kept,
       so ``core_rst_n``, ``sync_in`` and the DAC outputs could slow by up to
       the floor, while the block's views from 1.3 would ship with 1.4. In
       the tile, the reset's path was not kept.
     - Every cell between a port other than the clock and its first or last
       register is kept at both levels, with those registers. The tile's
       views are written again from the recovered tile, and ``make handoff``
       writes the block's views from the recovered top.
     - ``make signoff-views`` (O8); ``make handoff``'s block-view check
   * - Y4
     - low
     - A synchronizer stage swapped to RVT lengthens its resolution time,
       which no check measures.
     - Every register keeps its cell (SDF, DFF and latch masters are
       kept), synchronizers among them.
     - the stage's kept-cell list; ``make check-reset-domains`` on 1.4 (O8)
   * - Y5
     - low
     - The plan measured the stage against a 10% target without saying
       where it comes from, and did not give the block's bound.
     - The plan states the release's aim and the bound from run R1: at most
       3.7% of the tile and 3.3% of the block with every changeable cell at
       RVT and timing ignored.
     - none: wording


Review of the 1.6 GHz grade
---------------------------

The review had the requirements, the grade's requirements and locked limits,
the interface specification and the plan with its section Speed grade G16,
and worked the cases at 625 ps. It found the items below; rows Z7 to Z9
were found afterwards by the grade's sign-off runs (GT1, GS2), and rows Z10
to Z15 by a later review of the whole bench and case generator against the
interface specification, which looked for constants tied to one core
period. That review found these to hold at 625 ps: every count in cycles of
its own clock (the count's lead, the take delay, the first sample's limit,
the edges from which outputs are low, the access time-out), the edge guard
of 20 ps, the release offsets of the minimum-length resets (at least 132 ps
inside the window), the re-armed tone's lead, the deadline of every register
access (at least 31 samples to spare, in ``marks``), the race window's size,
the far start's reset offsets and the watchdogs, which every run meets with
at least 23% to spare. It worked
these through and found them to hold: hold at FF on the chain pairs, which
is checked on one edge and does not change with the period; the chain
latency of two cycles in every tile; the SLVT share (12.4% in the tile and
3.6% at the top after synthesis); the clock gates' enables, none of which
failed at 625 ps in G0; scan shift at 100 MHz; the reset's recovery and the
register crossings' one-period bound against the synchronizers' settling
time; every entry of the grade's budget table.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - Z1
     - medium
     - The top's flow repairs against the router's own extraction, which
       read the sequencer's wide nets at about half of sign-off's
       capacitance in release 1.4's recovery. G0 shows the efficiency
       table's products and the sequencer's scaled amplitude failing at
       625 ps, so a top that the flow reads as closed could miss in
       sign-off on those ends.
     - Sign-off's own timing, on OpenROAD's extraction, judges the top. The
       grade's run records show the flow's slack beside sign-off's: the
       flow read +40.6 ps where sign-off read +15.7 ps on the first top
       (GS1).
     - GS1, GS2 (``slack``, functional mode at SS)
   * - Z2
     - medium
     - The tile keeps the 1.5 GHz die, and the netlist at 625 ps fills 70.7%
       of its core with scan flip-flops, above the 70% starting
       utilization.
     - None: the outline is fixed by the drop-in, and 70.7% lies within the
       floorplan check's band of 3 points, as release 1.1's 70.9% did. The
       placed figure is 72.6%.
     - ``make check-floorplan`` of the grade (``make ci-grade``)
   * - Z3
     - medium
     - The interface specification gave only 1.5 GHz and a release window
       of 333 ps for ``core_rst_n``, which the grade's constraints time only
       up to 312.5 ps, so a release that the document allowed was never
       timed. The plan gave the assertion's bound as two core periods for
       every receiving clock.
     - The interface specification gives both grades, with the window of
       312.5 ps in G16. The plan gives the assertion's bound per receiving
       clock: 312.5 ps plus two ``core_clk`` periods, 2,250 ps plus two
       ``reg_clk`` periods.
     - GS2 (``slack``, recovery at the reset synchronizer); wording
   * - Z4
     - low
     - In the functional mode a tile's scan output may take half the
       period less 180 ps and the next tile's scan input half the period,
       which together exceed the 605 ps of a scan pair. The table gave the
       top's scan ports 62.5 ps, which holds for bits 3:0 only.
     - None for the sum: the paths through the tiles' scan inputs are false
       in the functional mode, because ``scan_in`` reaches only the SI pin
       of a chain's first flip-flop, which loads it only while ``scan_en``
       is 1, and the tile's equivalence check runs with ``scan_en`` held at
       0. The shift mode times them at 100 MHz. The table names bit 4, a
       tenth of ``reg_clk``'s period.
     - GO1 (flat timing in the shift mode); GT2 (``equiv``)
   * - Z5
     - low
     - The grade's requirements expect most of release 1.4's ends with 10 to
       50 ps of slack to fail at 625 ps, while G0 counts 524 failing ends.
     - None: a full-cycle path loses exactly 41.7 ps, and G0 counts one end
       for each timing pin (data, scan input, gate enable and output), with
       the worse of rise and fall. Its histogram is in the record.
     - G0
   * - Z6
     - low
     - The plan gave every point of the top within 30 um of a whole spare
       mix, but the channel between the tile rows has no cluster and lies up
       to 324 um from one.
     - The plan states the channel's exception as in the section Spare
       cells. The tie nets of the spares, added after global route, are
       routed globally by the same stage.
     - ``make check-spares`` of the grade (GO1)
   * - Z7
     - high
     - The grade's first tile, on the 1.5 GHz grid, dropped 1.09% on VDD at
       its east edge at 19.3 mW, over the tile's 1.0%. The M5 strap pairs
       stop about 5 um short of each side of the core, and the rails' drop
       grows with the square of their run to a strap.
     - The grade's tile grid adds one M5 pair just inside each side of the
       core (``EDGE_STRAPS``). The M6 straps, the tile's supply pins, are
       unchanged, so the top's grid joins the tile as before.
     - GT1 (``ir`` failed), GT2 (``ir``)
   * - Z8
     - medium
     - The bench's ``reset_phases`` run swept each reset over 72 offsets of
       seven eighths of a core period, 38.9 ns at 625 ps, while the read
       before the first sweep, which waits for the core's ready flag after
       a core reset, takes 8 ``reg_clk`` cycles, 40 ns, in both grades. The
       last cycles of that access and of its crossing were never hit at
       625 ps, and the bench's own check of the sweep's reach failed in the
       bench, coverage, mutant and gate-level runs of both levels.
     - The case generator takes the count of offsets from the access: one
       ``reg_clk`` cycle past 8, at the core period of each grade, and never
       fewer than 72. That gives 84 offsets, which end at 45.4 ns at 625 ps
       and 48.4 ns at 1.5 GHz, at the same step. The bench's check is
       unchanged.
     - ``make check-phase-sweep`` (the 72-offset case at 625 ps fails the
       check); ``bench``, ``coverage``, ``mutants``, ``gatesim`` of both
       grades (``reset_phases``)
   * - Z9
     - low
     - From one random start state, the grade's synthesized top powers up
       with ``reg_ack`` high and keeps it high at the first ``reg_clk`` edge
       of the register reset, before the reset reaches its register. The
       bench's monitor read that as an acknowledge of two cycles, although
       the interface specification lets ``reg_ack`` take any value at edges
       1 and 2 of a register reset and the check of an acknowledge with no
       request out beside it was already relaxed there.
     - The two-cycle check skips the two values that edges 1 and 2 of a
       register reset give, which the monitor sees at edges 2 and 3. At the
       first edge after the pin falls both values come from before the
       reset and are still checked, as they are everywhere else.
     - ``make check-ack-hold`` (a copy of the register port that holds each
       acknowledge for two cycles fails); ``gatesim`` of the grade's top
       from every start state that it draws
   * - Z10
     - low
     - The bench keeps time to 1 ps, so ``+period_ns=0.625`` gives half
       periods of 313 ps. The grade's bench runs at 626 ps (1.597 GHz), and
       ``reg_clk`` drifts 8 ps a cycle against ``core_clk``; at exactly
       625 ps the two clocks would lock 8 to 1. The run's first line still
       names 0.625 ns.
     - None in this release, whose bench takes only the fixes of rows Z8 and
       Z9. Sign-off accepts a period within 1%, and the drift gives the
       phase coverage of rows Z11 and Z12, which the clocks of a chip that
       runs them asynchronously also give.
     - BV1, ``make bench-exact-period`` (BV2)
   * - Z11
     - low
     - ``queue_race`` spaces its takes 191 samples apart so that the request
       visits every ``core_clk`` cycle. At 1.5 GHz a ``reg_clk`` cycle is
       7.5 core cycles and both parities of the lead occur; at exactly
       625 ps it is 8, and only 4 of 8 residues are reached. At 100 fs
       precision the case fails with 25 of 49 leads not hit.
     - None: the case is locked, and no spacing reaches both parities at a
       locked ratio of 8. The bench's own check fails loudly when a lead is
       missed, and at 626 ps every lead is hit.
     - BV1 (0 of 50 leads not hit at 0.625 ns, 0 of 48 at 0.666667 ns); BV2
       (25 of 49 not hit at exactly 625 ps)
   * - Z12
     - low
     - ``reset_sweep``'s staging points step 2.8 ns, 4.48 periods at 625 ps,
       and the core resets' phases fall in two clusters, 0.36 to 0.52 and
       0.88 to 0.96 of a period. All four phase bins are still hit, but at
       exactly 625 ps bin 0 holds two points, the nearer 7 ps inside it.
     - None: the case is locked. Two more offsets (19.8 and 22.6 ns) would
       close the gap to 0.20 of a period at both grades. The bench's check
       of the four bins fails loudly when one is empty.
     - BV1, BV2 (4 of 4 phases at both periods)
   * - Z13
     - low
     - ``late`` sizes its candidate samples from the longest access at
       1.5 GHz (68 samples, 72 at 625 ps). With a 16-cycle acknowledge the
       last take that the bench accepts lies at the last candidate at
       625 ps, with none to spare (5 at 1.5 GHz).
     - None: the case is locked. Samples per ``reg_clk`` cycle taken at
       625 ps would give 81 candidates. The measured take is the ninth
       candidate at 625 ps, and a take outside the candidates fails the
       model's comparison.
     - BV1 (``late``: taken in sample 2485, pushed from 2463, acknowledged
       at 2481)
   * - Z14
     - low
     - ``reset_sweep``'s sweeps run 6 core cycles past the measured access
       (4.0 ns at 1.5 GHz, 3.75 ns at 625 ps) and ``sweep`` has no check of
       its reach, unlike the phase sweep. At 625 ps only 2 points of the
       sweep of both resets fall after the host's ``reg_ack``.
     - None in this release: the case is locked and the bench takes only
       rows Z8 and Z9. The bench prints, for each sweep, how many accesses
       were acknowledged before the reset, which shows the reach in every
       run.
     - BV1 (8, 28 and 2 accesses acknowledged before resets 1, 2 and 3 at
       0.625 ns; 7, 4 and 3 at 0.666667 ns)
   * - Z15
     - low
     - The bench releases ``core_rst_n`` and drives ``sync_in`` on a falling
       ``core_clk`` edge, half a period after the rising edge: 313 ps at
       625 ps, 0.5 ps past the window of 312.5 ps, and 333 ps, its limit, at
       1.5 GHz.
     - None: the bench and the gate-level runs have no delays (row W1), so
       the release is taken at the next rising edge whatever its offset.
       A timed run would need the release at the rising edge plus
       ``CORE_RELEASE_NS``, as the minimum-length resets have it.
     - reasoning only, not run

Review of the changes for release 1.6
-------------------------------------

Row Z16 was found after release 1.5.1 by a simulation at the ports, where a
sync given on a STATUS read of 0 left a staged segment silent at its start.
The review of the change had the requirements, the plan's sections RTL
freeze and Release 1.6 by functional ECO, the interface specification's
sections on the sample count, the sequencer and the registers, the RTL
change and the ECO's edit script of its first form. It worked a lone
take, a take in the A slot of the last APPLY, a late and a dropped
segment, a core reset and a sync in each cycle around a take, and the
edit's gate equation over all its inputs, and found these to hold: STATUS
shows every segment that is not dropped from its push to its APPLY, a reset
clears staging busy from the cycle after it, and the edit's gates give the
RTL's next state under the reset. It found rows Z17 to Z19.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - Z16
     - medium
     - A lone segment is taken in cycle T. The queue level falls at T+1 and
       staging busy followed the group marks, which are set at the end of
       T+1, so a STATUS read carried out at T+1 or T+2 returned 0x000; with
       the take in the A slot of the last APPLY, one read at T+2 did. A
       sync given on such a read, as the sync rule allows, left the
       segment to start S' samples after the sync, up to 2^21 samples late.
     - Staging busy also takes ``set_valid`` and the take, and the interface
       specification gives the cycle of its rise (the plan, Release 1.6 by
       functional ECO).
     - ``status_take``; ``make check-status-take``, which fails on release
       1.5.1's RTL
   * - Z17
     - low
     - A dropped segment (tone ``24*LANES`` or more) is taken and lowers the
       queue level, but nothing is staged, so staging busy stays 0. The
       sentence of the specification named the take of any segment, and a
       bench built from it would expect 0x800 after a drop.
     - The sentence names the take of a segment that is not dropped. The
       RTL is unchanged.
     - reasoning only, not run
   * - Z18
     - low
     - Staging busy falls in the second cycle after the sequencer builds the
       last group's APPLY, one cycle before the beat enters the chain, and
       the specification gives no cycle for its fall.
     - None: the APPLY is built by then and a sync changes no APPLY's
       effect, so the sync rule holds, and a host cannot act within a core
       cycle of a read. The fall is as in release 1.5.1.
     - reasoning only, not run
   * - Z19
     - low
     - The ECO's edit script takes each register to hold its RTL value, and
       the input of ``set_valid``'s AND2 that is not the take to be the
       reset. A layout built otherwise would give a wrong staging busy that
       the script does not see.
     - The script stops where the inverter, the AND2 or the take are not as
       it expects. Synthesis keeps every register's polarity, and sign-off's
       equivalence check and the own one prove each grade's layout equal to
       the resynthesis and to the RTL.
     - S30, S31 and GS7 (``equiv``, ``rtl``), ``eq-top`` in O11 and GO5
