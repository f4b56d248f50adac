Tile: the survivors of the mutant draw
======================================

The tile's last mutants-only draw left seven survivors, all in the tone
logic of ``yushan_lane_tone``. We added a tone-logic part to the ``tones``
run, which catches three of them, and a scan shift with the clock gates
closed. The other four change an output of the tile only under beat
sequences that the top never sends. A proof on a copy of the tone shows
that they change nothing the slice reads, and they remain survivors of the
draw.

The draws
---------

This work was done on a working tree where the bench did not yet follow the
release's change of the staging registers: three runs failed with no mutant
on, so ``signoff run signoff/yushan_tile.toml --only mutants`` stopped before
it drew a mutant:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 56 s
         error run: with no mutant on, run test=reset_traffic of yushan_tb does not pass on the RTL as
         Yosys reads it: BENCH FAIL reset_traffic: 304 errors, after: [3207000] ERROR 0x0003 reads
         0x00000000, expected 0x00000001 under mask 0xffffffff (outcome 1)

The bench change for the staging registers fixed those runs in the same
release. The draws of this record ran on a copy of ``designs/yushan_tile.json``
in the build folder without the three runs, the other nine unchanged. The
draw before the change left the same seven survivors, by number and text, as
the draw of T20. Each draw took about 5 minutes on six threads. The draw of
the whole bench in the release run is given at the end.

==================================  ==================  ==================
Mutant                              Before (nine runs)  After (nine runs)
==================================  ==================  ==================
3, chirp gate's SE held at 1        survived            caught (``tones``)
7, ``amplitude_seen`` held at 0     survived            caught (``tones``)
11, ``load`` without ``advance``    survived            survived
29, ``staged_phase[7]`` held at 0   survived            caught (``tones``)
92, amplitude load without          survived            survived
``advance``
99, state gate enable inverted      survived            survived
103, ``apply_seen`` without reset   survived            survived
all modules                         26 of 30            29 of 30
control logic                       17 of 20            17 of 20
==================================  ==================  ==================

Neither column is a figure of the committed bench; the release's draw is.

Tone numbers below are local to a tile: lane ``l`` holds tones ``2l`` (A
slot) and ``2l + 1`` (B slot). Every tile carries the mutant, so tone 5
stands for tones 5, 15, ... 115.

Mutant 3: the chirp register loads every cycle
----------------------------------------------

With SE held at 1 the chirp gate of tone 1 is always open, so ``chirp``
follows ``staged_chirp`` one cycle after each STAGE beat, not at the APPLY.
The tone then steps its frequency with the new chirp for the whole time from
its staging to its start sample, up to 512 samples. In the committed runs
only the ``sync`` run stages another chirp for a running tone, for tones 32,
34 and 35, none of them tone 1. The workload run restages every eighth tone
with the same chirp.

Mutant 7: refresh amplitudes are lost
-------------------------------------

With ``amplitude_seen`` held at 0, an AMP beat for tone 5 still writes
``amplitude_next``, but no amplitude load follows, so the tone keeps the
amplitude of its start until its next segment. The refresh changes an
amplitude only when the gain at the tone's frequency changes. In the
committed runs only tones 42, 118 and 119 (``tones``) and 60 (``start``)
cross a gain index, none of them tone 5.

Mutant 29: a low phase bit lost
-------------------------------

Clearing bit 7 of the staged phase of tone 4 changes ``p = phase[31:16]``
only in the samples whose phase has a low half below 128, where the
cleared bit would have carried into ``p``. That is one sample in 512 on
average, and there ``p`` is one step short, which moves the product by at
most 13 and the output sample only where the sum lies that close to a
rounding step. The cancelling pairs of the ``start`` run sit just below a
rounding step, but their phases have bit 7 at 0 and their frequencies have a
low half of 0, so their low phase bits never carry.

The tone-logic part
-------------------

``tests/make_cases.py`` gives the ``tones`` run a second epoch, after a core
reset, that exercises every tone of tile 0 (``tone_logic``). The bench is at
the sign-off's limit of twelve runs, so the part could not be a run of its
own.

- Five pairs of tones (0 and 5, 1 and 6, and so on) at one frequency with
  phases half a turn apart, and a constant tone that holds the sum at 254,
  as in the ``start`` run. The frequency is ``613 * 2**16 - 1``, so the low
  half of each phase counts down by one per sample from ``0x00FF``, and the
  high half turns ``p`` more than once in 128 samples. A staged phase with
  bit 7 lost borrows into ``p`` 128 samples early, and in those samples the
  one-step error pushes the sum over the rounding step wherever the sine
  falls steeply. The generator runs the model once for each of the ten tones
  with bit 7 of its phase cleared and stops if any of them leaves the samples
  unchanged.
- Random segments for the ten tones: random phase, amplitude and a chirp of
  1,500 to 3,500 in either direction, with a frequency that crosses one gain
  index boundary 60 to 200 samples after the start. The gains of the indices
  differ, so each tone's amplitude steps and the refresh must follow.
- A second segment for each tone, 1,300 samples later, taken a full lead
  window before its start, with a chirp at least 1,000 away from the running
  one. Two of them are stops.
- A third group, staged and then cut off by a core reset 200 samples before
  its start. After the reset one tone is started on the same group tag, and
  the samples and ACTIVE registers show that only that tone runs.

The repeat commands of the after draw, with the committed ``tones`` case:

.. code-block:: text

   mutant 3:   [14232000] ERROR epoch 2 sample 3142: got 1, expected 0
               BENCH FAIL tones: 476 errors
   mutant 7:   [15492000] ERROR epoch 2 sample 4088: got -19, expected -62
               BENCH FAIL tones: 905 errors
   mutant 29:  [13030000] ERROR epoch 2 sample 2240: got 1, expected 0
               BENCH FAIL tones: 61 errors

A copy of the RTL in the build folder whose ``pending`` bit has no reset
fails the run with 144 errors, the first at sample 1,322 of epoch 3, where the
tone on the cut group's tag starts and the other nine start with it.

In epoch 2 the pairs start at sample 2,112, the random segments at 3,642,
the second segments at 5,042 and the cut group at 6,442. Mutant 29 shows in
the 128 samples from 2,240. Mutant 3 shows first at 3,142, where the random
segments have been staged while the pairs still run with chirp 0. Mutant 7
shows at 4,088, once the model counts the refresh as caught up after tone 5's
gain step. On the RTL the run passes with 12,032 exact samples compared and
407 register accesses. It now takes 31,077 cycles instead of 15,015, and 5.6 s
instead of 3.4 s on a loaded machine, so the ``seconds`` key of both design
files goes from 70 to 73. The sign-off's gate-level check, on a copy of the
design file that holds only this run, passed it on the tile's synthesized
and release 1.2 netlists from three random starts and from all ones (272 s).

Mutants 11, 92, 99 and 103: not seen from the top
-------------------------------------------------

None of the four is equivalent at the tile's ports: each changes the chain
bus or a product for some beat sequence. Each needs a sequence that the top
never sends. Two facts of the top are used:

- The half bit of the chain alternates, and during a core reset it stays at
  1 (B), since ``yushan_sched_inject`` resets its beats to B, A and B and the
  lead slot to A. A tile therefore never sees two A slots in a row, every
  cycle with the A beat in the beat register is followed by an advance, and
  the extra B slots reach each tile ahead of every beat that follows the
  reset.
- The refresh sends the AMP beat of a tone in that tone's own slot: the
  pointer and the lead slot start together from reset and both step once a
  cycle, and a refused beat is dropped, not delayed. A probe on tile 0 in
  four runs counted 628 AMP beats of even tones, all in A slots, and 739 of
  odd tones, all in B slots. The refresh also sends AMP beats only for
  active tones that are not busy, and a tone is busy from its take until 23
  samples after its APPLY.

A tone's REPORT is taken in the cycle in which its AMP beat is at the west
register, so an A tone's frequency is read only in cycles with the half bit
at 0, and only while the tone is active and not busy.

Mutant 11 lets ``load`` of tone 2 follow ``apply_seen`` alone, so the
tone loads in the cycle after the APPLY match and again at the advance, with
the same staged values. Phase, frequency, chirp and active bit are new one
cycle early, in a B-slot cycle. In that cycle the lane reads tone 3's phase,
and only a REPORT of tone 2 in that B slot could show the frequency, which
the refresh never sends. The pipeline gate may open one cycle earlier, which
clocks stages whose active bits are 0.

Mutant 92 lets tone 0's amplitude load in the A-slot cycle before the
advance as well as at the advance. The early value is visible in the B-slot
cycle only, where the lane reads tone 1's amplitude, and the load at the
advance writes the same ``amplitude_next`` as the RTL. It would show only if
two A slots came in a row.

Mutant 99 inverts ``advance && active`` in tone 8's state gate. An active
tone then steps at the end of its A-slot cycle instead of the advance that
follows, which the lane's read in the next A-slot cycle cannot tell apart,
and an inactive tone steps in every cycle, but its next segment loads phase
and frequency anew. Phase and frequency differ only in B-slot cycles, by
one step, where the lane reads tone 9's phase and only an AMP beat of tone 8
in a B slot could report the frequency.

Mutant 103 removes the reset of tone 1's ``apply_seen``. It differs only if
the lane reset arrives in the cycle between an APPLY match and its load.
The next cycle is then an advance, where the mutant loads the staged phase,
frequency, chirp and ``amplitude_next`` into a tone that the reset holds
inactive, and clears ``apply_seen``. An inactive tone gets no AMP beat, its
products are zeroed, and its next APPLY loads all of these registers again
before its active bit rises. With the half bit held at A through a reset,
which only a bench at the tile's ports could drive, the tone would start by
itself after the reset.

The proof
^^^^^^^^^

``make check-tone-survivors`` runs one proof for each of the four on a copy
of ``yushan_lane_tone`` (``tests/formal/tone_copy.sv``), with the clock gates
as enables and every register starting at 0. The RTL and the mutant take the
same beats, and the proof compares what the lane and the tile read of the
tone: its active bit and phase where stage 0 takes them, its amplitude where
stage 6 reads it for an active sample, and its frequency where a REPORT would
carry it. The assumptions on the beats (``tests/formal/tone_survivors.sv``)
are the facts above, plus these from the tile and the sequencer:

- The lane reset lasts at least two cycles, and the beat register is idle
  through it, since the tile reset clears the beat kind one cycle before the
  lanes take their reset.
- APPLY is in the beat register only in advance cycles, since it is an A-slot
  beat.
- A busy tone, from its staging to 23 samples after its APPLY, gets no AMP
  beat and no new segment, and an APPLY comes at least 4 samples after the
  tone's last AMP beat (``LATE_LEAD - UPDATE_DELAY``).

The proofs run in SymbiYosys. The team's equivalence checker holds inputs
only at constants, so it cannot take the top's beat sequences, and on a
first try with mutant 92 it refused the Verilog of the copy.

Mutant 99 runs beside the RTL on one copy of the tone, since it changes only
the enable of the phase and frequency registers, which no other register
reads. Its proof is a k-induction with the helpers that no tone is active
before the first beat after a reset and that an active tone of the mutant is
one step ahead after an A-slot cycle and level after a B-slot cycle. The others are proved by property-directed reachability.

.. code-block:: text

   PASS tone_copy 7fa3c4b06296 tests/formal/tone_copy.sv follows rtl/yushan_lane_tone.sv
   PASS tone_mutant_11 proved no difference the slice reads (abc pdr, tone_survivor)
   PASS tone_mutant_92 proved no difference the slice reads (abc pdr, tone_survivor)
   PASS tone_mutant_99 proved no difference the slice reads (smtbmc yices, tone_survivor_99)
   PASS tone_mutant_103 proved no difference the slice reads (abc pdr, tone_survivor)
   5 passed, 0 failed                                                       (12 s)

   FAIL tone_mutant_7 counterexample at step 59
   FAIL tone_mutant_29 counterexample at step 4

The last two lines are the check's negative case: mutants 7 and 29, which
the bench catches, give counterexamples under the same assumptions
(``tests/test_own_checks.py``). The assumptions are needed: with two A slots
in a row allowed, 11, 92 and 103 give counterexamples, and before the other
assumptions were added, 99 failed on a run of B slots outside a reset and 11
on an APPLY in a B slot and on an AMP beat of a busy tone. The check fails
when ``rtl/yushan_lane_tone.sv`` changes, because the copy must then be made
again.

A probe compared the RTL with each of the four mutants in nine runs
(workload, start, refresh_race, tones, sync, late, registers, queue_race,
marks): ``dac_sample`` at every ``dac_valid``, 126,381 samples in all, and the
sum and beat at tile 11's east ports in every cycle were the same.

Scan shift with the clock gates closed
--------------------------------------

``make check-scan-gated`` shifts the tile's last netlist through its four
chains as ``make check-scan`` does, with a model of the kit's clock gate that
ignores ENA, so that only SE opens each gate. It reports the number of
clock gates and fails on a netlist with none. On the release 1.2 tile
(``yushan_tile_eco/final.v``):

.. code-block:: text

   PASS gated_clock_gates 75 clock gates with ENA held at 0 through the shift
   PASS gated_shift_chain_0 1085 1085 flops, 1 latches, inverting, 257 bits compared after 1085 cycles
   PASS gated_shift_chain_1 1086 1086 flops, 1 latches, not inverting, 256 bits compared after 1086 cycles
   PASS gated_shift_chain_2 1085 1085 flops, 1 latches, inverting, 257 bits compared after 1085 cycles
   PASS gated_shift_chain_3 1086 1086 flops, 1 latches, not inverting, 256 bits compared after 1086 cycles
   15 passed, 0 failed

On copies of that netlist in the build folder with one gate's SE tied low:

=============================  =============================  ==============================
SE tied low at                 ``check-scan``                 ``check-scan-gated``
=============================  =============================  ==============================
tone 1's chirp gate, lane 0    chain 2 fails (139 bits)       chain 2 fails (139 bits)
lane 0's pipeline gate         chain 3 fails (61 bits),       chains 2 and 3 fail (139 and
                               chain 2 passes                 133 bits)
=============================  =============================  ==============================

The pipeline gate's enable is mostly high during a shift of random data, so
the plain shift clocks most of its flip-flops anyway. The closed-gate shift
does not depend on the shifted data. Its own negative case,
``tests/cases/own/scan_block_gate_se_low.v``, has a gate with ENA tied high
and SE tied low: the plain shift passes it and the closed-gate shift fails
chain 1 (``tests/test_own_checks.py``).

Mutant 3 holds SE at 1, which keeps its gate open in the shift as well, so
neither scan check can catch it. It is caught by the tone-logic part above.

Not checked
-----------

- The figures of the table above come from nine runs; the release's draw
  of all twelve is below.
- Mutants 11, 92, 99 and 103 are proved on a copy of the tone, not on the
  RTL itself, and under assumptions that were argued from the top's RTL and
  seen in simulation, not proved on the top. The pipeline gate's earlier
  opening under mutant 11 rests on the argument above.
- The closed-gate shift covers the tile only. The top's netlist was not
  shifted with its gates closed.

The release's draw
------------------

The tile's whole run of release 1.3 (T23, ``make signoff
SIGNOFF_FLAGS=--release`` on a clean checkout of ``45fd274``) drew the
same 50 mutants with all twelve runs of the committed bench:

.. code-block:: text

   all pass 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   control pass 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
   survivor 11 (all): rtl/yushan_lane_tone.sv:118: ... advance stuck at 1 in 'advance && apply_seen' ...
   survivor 92 (control): rtl/yushan_lane_tone.sv:128: ... advance stuck at 1 in 'advance && amplitude_wait[AMPLITUDE_WAIT-1]' ...
   survivor 99 (control): rtl/yushan_lane_tone.sv:133: 'advance && active' inverted ...
   survivor 103 (control): rtl/yushan_lane_tone.sv:106: ... rst_n stuck at 1 in 'if (!rst_n) begin' ...

The earlier release runs, T21 at ``22a96af`` and T22 at ``55ed31b``, drew
the same. Mutants 3, 7 and
29 are caught, against 26 of 30 in T20, and the four left
are those that ``make check-tone-survivors`` proves (O7). The draw's list of
mutants not caught is kept in ``runs/excerpts/yushan_tile_mutants.txt``.
