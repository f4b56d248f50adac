Top: the survivors of the mutant draw
=====================================

The recorded sign-off run of the block (S4) drew 30 mutants over all
modules and 20 in control logic. The benches caught 27 of the 30 and all 20,
the sign-off command proved one equivalent (14) and set one aside (25), and
three survived:

.. code-block:: text

   2,all,survived,,"rtl/yushan_sched_sequencer.sv:256: u_scheduler.u_sequencer.mark_set stuck at 1 in 'mark_set && (set_index == MARK_BITS'(k * MARK_BANK + i))', in the logic of u_scheduler.u_sequencer.g_mark_bank[2].bank"
   3,all,survived,,rtl/yushan_clock_gate.sv:9: u_tile_0.g_lane[0].u_lane.g_tone[0].u_tone.u_amplitude_gate.clk inverted at pin CLK of u_tile_9.g_lane[3].u_lane.g_tone[1].u_tone.u_chirp_gate.u_icg
   20,all,survived,,"rtl/yushan_lane.sv:185: u_tile_10.g_lane[2].u_lane.square_low[0] stuck at 0 (Yosys's $dff, pin Q, bit 0 of 14)"

Mutant 2 is now caught by a new bench run. Mutants 3 and 20 change no
output in functional operation, so no bench can catch them. Each mutant was
tried on a copy of the RTL in a build folder, with the change made by hand;
``rtl/`` was not touched.

A mutants-only run of the sign-off command on the bench with the new runs
(not recorded, 955 s on three cores) drew the same 50 mutants and caught
mutant 2 in the run ``marks``:

=================================  ==============  ===========================
Mutant                             S4              With the new runs
=================================  ==============  ===========================
2, mark 91 set on any bank clock   survived        caught (``test=marks``)
3, chirp gate on inverted clock    survived        survived, no output differs
20, square bit 0 held at 0         survived        survived, equivalent
all modules                        27 of 30        28 of 30
control logic                      20 of 20        20 of 20
=================================  ==============  ===========================

Mutant 2: a mark left set
-------------------------

The marks are 512 bits in 16 gated banks of 32. The mutant drops
``mark_set`` from the set condition of one bit, bit 27 of bank 2, which is
mark 91 (the yosys net compares ``set_index`` with ``9'h5b``). That bit is
then set whenever bank 2 is clocked while the last staged tag is 91. When the
APPLY of group 91 clears the bank and no segment has been taken since that
group, the mark stays set. STATUS then shows staging busy, and 512 samples
later the mark sends a second APPLY. That APPLY carries the tag of the group
due in that sample, if any, so it moves nothing early and the samples do not
change. Once another segment has been taken, that second APPLY clears the
mark. The mutant therefore shows only in STATUS, and only when a group with
tag 91 is alone from its take to its APPLY and STATUS is read less than 512
samples later with nothing else staged. The ``registers`` run reads STATUS
after one group in each 32-sample stretch of the lead window, which checks
each bank through one of its marks, not mark 91.

The new run ``marks`` stages 512 groups of one segment, one on each mark, in
32 batches of 16. Each batch starts with a segment that sets its tag, then
15 late segments for the same tone, each taken in the sample the tone comes
free, so the tags step by 27 samples (an odd step, so 16 steps from each of
32 starts cover the 512 marks) and no take falls between a group's take and
its APPLY. STATUS is read after each batch's last APPLY and less than 512
samples after its first. The generator checks the isolation, the coverage
and the read windows against the reference model.

.. code-block:: text

   RTL:                          BENCH PASS   (17,661 exact samples, 615 accesses, 24 us simulated, 2.8 s)
   mark 91 stuck as drawn:       ERROR 0x0001 reads 0x00000800, expected 0x00000000 under mask 0xffffffff
                                 BENCH FAIL marks: 1 errors
   each of the 512 marks stuck:  512 of 512 runs BENCH FAIL

The last line comes from a copy in which the stuck mark was chosen by a
plusarg, run once for each of the 512 marks.

Mutant 3: the chirp gate on the inverted clock
----------------------------------------------

The gated clock of the chirp register of tone 97 (tile 9, lane 3, tone B)
is made from the inverted core clock. The gate's latch then follows
``load`` while ``core_clk`` is high, and the gated clock rises at the falling
edge in the middle of the load cycle instead of at the rising edge that ends
it. The chirp register takes ``staged_chirp`` half a cycle early. That value
cannot change within the load cycle, because a STAGE beat for the tone is
sent only after the tone's busy time, 23 samples after its APPLY. The only
reader of ``chirp`` is the tone's state register, and at the rising edge that
ends the load cycle it loads the staged phase and frequency and does not add
the chirp. So at every rising edge of ``core_clk`` the chirp register holds
the value it holds in the RTL, and no output can differ.

The mutant differs only while ``scan_en`` is high, when the gate is open in
every cycle and the register loads at falling edges. The interface
specification holds ``scan_en`` at 0 in functional operation and leaves the
outputs undefined otherwise, the sign-off holds it at 0 (its ``[[inserted]]``
entry), and the RTL has no scan chains (``scan_out`` is 0), so no RTL bench
can see it.

We ran a copy in which every tone's chirp gate, all 120, takes the inverted
clock. All eleven runs passed, and a probe that printed ``dac_sample`` at
every ``dac_valid`` gave the same stream as the RTL in every run, exact and
not exact samples alike (140,843 samples over the eleven runs).

Mutant 20: bit 0 of the low square part
---------------------------------------

The lane forms ``d*d`` for the 9-bit offset ``d`` in two parts and keeps
``floor(d*d / 512)``:

.. code-block:: text

   square_high = d * d[8:5]                  13 bits
   square_low  = d * d[4:0]                  14 bits
   square      = (square_high * 32 + square_low) >> 9

Bit 0 of ``square_low`` is ``d[0]``, so holding it at 0 subtracts 1 from
``d*d`` exactly when ``d`` is odd. Then ``d*d`` is odd, not a multiple of
512, and ``floor((d*d - 1) / 512) = floor(d*d / 512)``. The square, and
everything after it, is unchanged for every offset. The exhaustive check with
the RTL's widths:

.. code-block:: text

   python3 -c "
   diff = 0
   for d in range(512):
       high = d * (d >> 5) & 0x1FFF
       low = d * (d & 31) & 0x3FFF
       square = ((high << 5) + low) & 0x3FFFF
       diff += (square >> 9) != (((high << 5) + (low & ~1)) >> 9) or (square >> 9) != (d * d) >> 9
   print(diff)"
   0

A copy with the bit held at 0 in all 60 lanes passed all eleven runs, with
the same ``dac_sample`` stream as the RTL in every run.

Not checked
-----------

The scan shift of mutant 3 was not simulated, because the mutant lives only
in the RTL and the scan chains only in the netlist. The stronger copies of
mutants 3 and 20 (all tones, all lanes) were compared on the eleven runs
only, not on random stimulus. The mutants-only run above is not a recorded
sign-off run; the tile's draw was not run again.
