Yushan-DDS interface specification
==================================

Yushan-DDS sums up to ``24*LANES`` tones (120 with ``LANES = 5``, the size chosen in the plan) into one signed
16-bit sample every two cycles of ``core_clk``. Software fills a queue of
segments through the register port, and the sequencer applies each segment to
its tone on the segment's start sample. This document gives what is seen at
the block's ports and registers. The tile's ports are given at the end,
because integration sees them in the block's layout. The block comes in two
speed grades, with ``core_clk`` at 1.5 GHz or, in grade G16, at 1.6 GHz. Both
behave the same in cycles at every port, and only the timing windows that
are fractions of the core period differ.

Numbers below that the testbench needs are package constants of
``yushan_pkg`` (``rtl/yushan_pkg.sv``), so the bench and the reference model
read them from one place.

Ports
-----

All ports are on the west edge.

============================  =====  =========  ===========================================
Port                          Dir    Clock      Function
============================  =====  =========  ===========================================
``core_clk``                  in     --         core clock, 1.5 GHz (1.6 GHz in grade G16)
``core_rst_n``                in     core_clk   core reset, active low, released on a clock edge
``reg_clk``                   in     --         register clock, 200 MHz, asynchronous to the core
``reg_rst_n``                 in     reg_clk    register port reset, active low, released on a clock edge
``reg_req``                   in     reg_clk    access request
``reg_we``                    in     reg_clk    1 for a write
``reg_addr[15:0]``            in     reg_clk    register word address
``reg_wdata[31:0]``           in     reg_clk    write data
``reg_ack``                   out    reg_clk    access done, one cycle
``reg_rdata[31:0]``           out    reg_clk    read data, valid while ``reg_ack`` is high
``sync_in``                   in     core_clk   sample count sync
``dac_sample[15:0]``          out    core_clk   signed sample to the serializer
``dac_valid``                 out    core_clk   ``dac_sample`` holds a new sample
``scan_en``                   in     --         scan shift enable, 0 in functional mode
``test_mode``                 in     --         1 during scan test, 0 in functional mode
``scan_in[4:0]``              in     both       scan chain inputs (4 in ``core_clk``, bit 4 in ``reg_clk``)
``scan_out[4:0]``             out    both       scan chain outputs
============================  =====  =========  ===========================================

``scan_en`` and ``test_mode`` must be held at 0 in functional mode, where
``scan_out`` carries no defined value.

Sample output
-------------

``dac_valid`` falls at the third ``core_clk`` edge after ``core_rst_n`` is
asserted (see Resets) and stays low until sample 0 reaches the output. The first rising ``core_clk`` edge that samples ``dac_valid`` high
comes exactly ``FIRST_SAMPLE_LATENCY`` cycles after the first rising edge at
which ``core_rst_n`` is high, so that slices released from reset together
start together. From then on it is high in every second cycle, except around a sync
(below), and ``dac_sample`` changes only in those cycles. The first
``dac_valid`` after the core reset carries sample 0, and each later one
carries the next sample.

Sample ``n`` is

.. code-block:: text

   total = sum over active tones t of  product(t, n)          (25-bit, exact)
   dac_sample = saturate16( round_half_even(total / 512) )

where ``total`` is the sum of the A-slot and B-slot partial sums of sample
``n``. The arithmetic of ``product`` is in the section on tones below.

Sample count and ``sync_in``
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The sequencer keeps a 21-bit sample count, which wraps. Sample ``n`` is
the sample injected into the tile chain while the count reads ``n``.

``sync_in`` is sampled on ``core_clk``. A cycle in which it is sampled high
after a cycle in which it was sampled low is a sync. The first A slot after
the sync cycle carries count 0, whichever slot the sync fell in, so the
first rising edge that samples ``dac_valid`` high for the new sample 0 comes
exactly ``SYNC_LATENCY`` cycles after the edge that samples the sync. When
the sync falls in a B slot the output stage shifts ``dac_sample`` and
``dac_valid`` by one cycle to keep that rule, so
around a sync that changes the output phase one gap between two
``dac_valid`` pulses is 1 or 3 cycles. No sample is dropped or repeated.

A sync does not change any tone. ``UPDATE_DELAY`` and ``BUSY_SAMPLES`` count
samples as they pass, so a sync changes neither an APPLY's effect nor the end
of busy. Segments that are already staged keep the start sample they were
given in the old count, so software must sync only while no segment is queued
or staged (STATUS shows both). ``sync_in`` is ignored while the core is in
reset, and the edge detector starts as if ``sync_in`` had been high, so a sync
after a reset needs one low cycle first. The first sync after a core reset
must come at least 6 cycles after the first rising edge at which
``core_rst_n`` is high.

Tones
-----

Each tone has a 32-bit signed frequency, a 20-bit signed chirp, a 32-bit
phase, a 16-bit scaled amplitude and an active bit. For sample ``n``:

.. code-block:: text

   p      = phase(n)[31:16]
   q      = p[15:14]                    quadrant
   x      = p[13:0]
   u      = q[0] ? 16384 - x : x        0 .. 16384
   mag    = evaluator(u)                0 .. 32767
   sine   = q[1] ? -mag : mag           signed 16-bit
   product(t, n) = active ? (sine * amplitude + 2**13) >>> 14 : 0     signed 18-bit

   phase(n+1) = phase(n) + frequency(n)            mod 2**32
   frequency(n+1) = frequency(n) + sext(chirp)     mod 2**32

The evaluator is a piecewise quadratic on ``2**SEGMENT_BITS`` segments of
the quarter wave, plus one segment that holds ``u = 16384`` alone. With
``B = 14 - SEGMENT_BITS``, ``k = u >> B`` and ``d = u mod 2**B``:

.. code-block:: text

   acc = C0[k] + ((C1[k] * d) >>> C1_SHIFT) + ((C2[k] * ((d * d) >> DD_SHIFT)) >>> C2_SHIFT)
   mag = (acc + 2**(OUT_SHIFT - 1)) >>> OUT_SHIFT

``C0``, ``C1`` and ``C2`` are signed. The reference model generates the
constants and proves ``|sine - round(32767 * sin(2*pi*p/65536))| <= 1`` for
all 65,536 values of ``p``. They are committed in the generated package
``yushan_coef_pkg``.

The scaled amplitude of a tone is ``(raw * gain + 2**15) >> 16``, from the
segment's 16-bit raw amplitude and the 16-bit gain of the efficiency table at
the tone's frequency (both unsigned).

Tones ``t = 0 .. 24*LANES-1`` are owned by tile ``t / (2*LANES)``. Within a
tile, local tone ``i = t mod (2*LANES)`` runs on lane ``i / 2`` in slot A when
``i`` is even and in slot B when ``i`` is odd. The products of the A tones of
a sample are summed in its A slot, those of the B tones in its B slot.

Segments
--------

A segment is 128 bits:

=========  =========  ===================================================
Bits       Field      Meaning
=========  =========  ===================================================
127:107    start      start sample ``S``, in the 21-bit count
106:100    tone       tone index, 0 .. 127
99:68      frequency  signed frequency at sample ``S``
67:48      chirp      signed chirp
47:16      phase      phase at sample ``S``
15:0       amplitude  raw amplitude, unsigned; 0 stops the tone
=========  =========  ===================================================

At sample ``S`` the tone takes the segment's phase and frequency, its chirp,
the scaled amplitude computed from the raw amplitude and the gain at the
segment's frequency, and becomes active if the raw amplitude is not zero.
Sample ``S`` itself is computed from the new phase and frequency.

Segments are pushed into a queue of ``QUEUE_DEPTH`` (256) entries and are
taken in order. Software keeps start samples in queue order. A start sample
that is ``2**20`` samples or more ahead of the count reads as one in the past,
so its segment is late. Two segments for one tone need start samples at least
``BUSY_SAMPLES + LATE_LEAD`` apart, and a tone's next segment is queued after
the other segments with the same start, because a segment for a busy tone
holds up the queue behind it.

Sequencer
^^^^^^^^^

Every cycle the top sends one beat into the tile chain, and each sample has an
A slot (first cycle) and a B slot (second cycle). The beat of each slot is
chosen in this order:

1. In an A slot, an APPLY for the oldest staged group when it is due (below).
2. The next staging beat of the segment being staged.
3. A refresh AMP beat (see the tone mirror below).
4. An idle beat.

The sequencer takes the segment at the head of the queue in the A slot of a
sample ``n`` when all of these hold:

- no staging beat of the previous segment is left after this slot,
- the queue is not empty,
- the head's tone is ``24*LANES`` or more, or else the tone is not busy and
  the head is within the lead window or is late, as defined below.

A segment whose tone is ``24*LANES`` or more is dropped when it is taken
(counted in ``DROP_COUNT``) and sends no beat. For other segments, with
``d = (S - n) mod 2**21``:

- if ``d >= 2**20`` or ``d < LATE_LEAD``, the segment is late. Its
  effective start is ``S' = n + LATE_LEAD`` and ``LATE_COUNT`` counts it.
- else if ``d > LEAD_WINDOW`` (512), the segment waits: it is not taken.
- else ``S' = S``.

``LATE_LEAD = UPDATE_DELAY + 4``. The sequencer reads the gain at the
segment's frequency from the efficiency table in the cycle of the take, so
software writes every gain a segment needs before sample ``S - LEAD_WINDOW``.
A segment taken in sample ``n`` sends four staging beats (MIRROR_AMP, FREQ,
PHASE, STAGE) in the next slots that an APPLY leaves free, starting with the
B slot of sample ``n``. Staging ``NUM_TONES`` segments therefore takes at least
``2*NUM_TONES`` samples.

The segments with one effective start form a group, named by its tag
``S'[9:0]``. The sequencer marks the tag when it takes a segment, and in the A
slot of sample ``S' - UPDATE_DELAY`` it sends one APPLY beat with that tag and
clears the mark. Every tone staged with that group starts at exactly sample
``S'`` in every tile. Tags are unique among staged groups because every staged
``S'`` lies between ``n + LATE_LEAD`` and ``n + LEAD_WINDOW``, less than 1,024
samples apart, and a group's APPLY never waits for another group's.

A tone is busy from the cycle in which its segment is taken until the A slot
of sample ``a + BUSY_SAMPLES``, where ``a`` is the sample whose A slot carried
its APPLY: a decision in that slot sees the tone free, and one in the A slot
of sample ``a + BUSY_SAMPLES - 1`` sees it busy. The tone's active bit, as
the refresh and the ACTIVE registers see it, takes the staged enable in the
cycle in which its busy ends. A segment for a busy tone waits at the head of
the queue, and so does everything behind it.

Tone mirror and refresh
^^^^^^^^^^^^^^^^^^^^^^^

The tone mirror holds each tone's frequency and raw amplitude as last seen on
the chain's return. FREQ and REPORT beats write the frequency and MIRROR_AMP
beats the raw amplitude. A refresh pointer visits tone ``r = 0 .. 127``, one per
cycle. For an active tone that is not busy it reads the mirror, reads the gain
at the mirrored frequency, computes the scaled amplitude and sends an AMP
beat, which the owning tile applies at sample ``s + UPDATE_DELAY`` (``s`` being
the sample of the beat's slot) and replaces by a REPORT of the tone's current
frequency. The beat is dropped if the efficiency table port or the chain slot
is taken, or if the tone is busy at the read or at the send.

The refresh keeps the gain in line with a chirping tone's frequency. With
nothing staged and no register access to the efficiency table, a tone's
scaled amplitude takes the gain of a new gain index within 256 samples of its
frequency entering it. While the sequencer is staging, it gets few slots, so
the gain of a chirping tone can lag its frequency. A tone whose gain does not change sees no change from the
refresh.

Efficiency table
^^^^^^^^^^^^^^^^

The efficiency table holds 1,024 unsigned 16-bit gains in 256 words of 64
bits. The gain index of a frequency ``f`` is ``f[31:22]``. The gain is bits
``16*f[23:22] +: 16`` of word ``f[31:24]``. The table's single port is
granted in the order sequencer, register port, refresh. The table is not
cleared by any reset. Software writes every gain that a tone can reach before
the tone starts.

Update bus
----------

Each beat is 48 bits and travels with its slot through every tile.

=======  =======  ==========================================================
Bits     Field    Meaning
=======  =======  ==========================================================
47       half     0 in A slots, 1 in B slots
46:44    kind     0 idle, 1 MIRROR_AMP, 2 FREQ, 3 PHASE, 4 STAGE, 5 APPLY,
                  6 AMP, 7 REPORT
43:37    tone     tone index (0 for APPLY and idle)
36:0     data     by kind, below; bits not listed are 0
=======  =======  ==========================================================

===========  ===============================================================
Kind         Data
===========  ===============================================================
MIRROR_AMP   15:0 raw amplitude
FREQ         31:0 frequency, 36:32 ``S'[4:0]``
PHASE        31:0 phase, 36:32 ``S'[9:5]``
STAGE        35:16 chirp, 15:0 scaled amplitude, 36 enable (raw amplitude not 0)
APPLY        9:0 group tag ``S'[9:0]``
AMP          15:0 scaled amplitude
REPORT       31:0 frequency
===========  ===============================================================

The tile that owns the beat's tone writes FREQ, PHASE and STAGE into the
tone's staging register, with the 10-bit group tag from FREQ and PHASE. STAGE
sets the tone's pending bit. An APPLY with tag ``g`` moves every pending tone
whose tag is ``g`` into its state, sets its active bit to the staged enable
and clears its pending bit, in every tile. An APPLY or AMP beat in a slot of
sample ``s`` takes effect at sample ``s + UPDATE_DELAY``: that sample and later
ones use the new values, and sample ``s + UPDATE_DELAY - 1`` still uses the
old. The owner of an AMP beat passes a REPORT of the tone's frequency in its
place, with the frequency of sample ``s + REPORT_OFFSET``; an inactive tone
does not step, so its REPORT carries its frozen frequency. Every other beat
passes each tile unchanged.

Registers
---------

``reg_addr`` is a word address. Unmapped addresses read 0 and ignore writes,
and are acknowledged like any other. Reads of write-only registers return 0.

=======  =================  ======  ===========  =================================================
Addr     Name               Access  Reset        Function
=======  =================  ======  ===========  =================================================
0x0000   ID                 RO      0x5944_0005  ``0x5944`` and ``LANES`` in bits 7:0
0x0001   STATUS             RO      0            9:0 queue level, 10 queue full, 11 staging busy
0x0002   SAMPLE             RO      0            20:0 sample count when the read is carried out
0x0003   LATE_COUNT         RW      0            15:0 late segments, saturating; any write clears it
0x0004   DROP_COUNT         RW      0            15:0 dropped segments, saturating; any write clears it
0x0008   SEG_WORD0          RW      kept         segment bits 31:0
0x0009   SEG_WORD1          RW      kept         segment bits 63:32
0x000A   SEG_WORD2          RW      kept         segment bits 95:64
0x000B   SEG_WORD3          RW      kept         segment bits 127:96
0x000C   SEG_PUSH           WO      --           pushes SEG_WORD3..0 as one segment
0x0010   GAIN_INDEX         RW      kept         7:0 table word address
0x0011   GAIN_WDATA_LO      RW      kept         table write data 31:0
0x0012   GAIN_WDATA_HI      RW      kept         table write data 63:32
0x0013   GAIN_WRITE         WO      --           writes {GAIN_WDATA_HI, GAIN_WDATA_LO} to word GAIN_INDEX
0x0014   GAIN_RDATA_LO      RO      0            reads word GAIN_INDEX, returns bits 31:0, holds 63:32
0x0015   GAIN_RDATA_HI      RO      0            bits 63:32 held by the last GAIN_RDATA_LO read
0x0020   ACTIVE0            RO      0            active bits of tones 31:0
0x0021   ACTIVE1            RO      0            active bits of tones 63:32
0x0022   ACTIVE2            RO      0            active bits of tones 95:64
0x0023   ACTIVE3            RO      0            active bits of tones 127:96 (0 above ``NUM_TONES``)
=======  =================  ======  ===========  =================================================

Register bits that the table does not list read 0 and ignore writes.

The staging registers SEG_WORD0 to SEG_WORD3, GAIN_INDEX and GAIN_WDATA_LO/HI
have no reset. They hold the last write that the core carried out, through a
core reset, a register reset and both together, and change only when they
are written. After power-up they hold unknown values until their first
write, and a read returns those values (X in simulation), as does a
GAIN_RDATA_LO read before GAIN_INDEX is written. A SEG_PUSH or GAIN_WRITE
that is carried out after a core reset, including one that the register port
sends again because a core reset met it (see Resets), pushes the segment or
writes the gain word that software wrote before the reset. A push that is
sent again leaves that segment in the queue once, since the reset empties
the queue. Its start sample was written for the count before the reset and
is read against the count that restarts at 0, by the rules of Sequencer: it
is taken in time if it lies up to ``LEAD_WINDOW`` ahead, waits at the head of
the queue if it lies further ahead, and is late otherwise. Software that
cannot use it asserts the core reset once more after the push's
``reg_ack``, which empties the queue and sends nothing again.

Software must write every staging register after power-up before its first
SEG_PUSH, GAIN_WRITE or GAIN_RDATA_LO. After a register reset it cannot tell
whether a staging write in progress was carried out, so it writes the
register again before the next SEG_PUSH or GAIN_WRITE.

The queue level counts segments pushed and not yet taken. A push into a full
queue is dropped and counted in ``DROP_COUNT``. Staging busy rises in the
cycle in which the take of a segment that is not dropped lowers the queue
level and stays 1 until the APPLY of every staged group has been sent.

Where requests meet
^^^^^^^^^^^^^^^^^^^

- Efficiency table: the sequencer's gain read wins over a register access in
  the same cycle, which waits one cycle. A register access wins over the
  refresh, which drops its beat. A GAIN_WRITE and a sequencer read of the
  same word in the same cycle: the sequencer reads the old word.
- Segment queue SRAM: the register push waits for the sequencer's read of the
  next head, at most one cycle. A push into an empty queue is seen by the
  sequencer at most 8 cycles later. A push in the cycle in which the sequencer
  takes a segment from a full queue is accepted.
- SEG_WORD and GAIN_WDATA registers: a write changes only the staging word.
  The value pushed or written is the one held when SEG_PUSH or GAIN_WRITE is
  carried out.
- LATE_COUNT and DROP_COUNT: a count and a clearing write in the same cycle
  leave 0; the event is lost.
- The register port carries out one access at a time, in the order of the
  host's requests.

Register port protocol
^^^^^^^^^^^^^^^^^^^^^^

The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
and holds all four until it samples ``reg_ack`` high. ``reg_ack`` is high for
exactly one ``reg_clk`` cycle, with ``reg_rdata`` valid in that cycle. The host
may change the request in the cycle after the acknowledge and may keep
``reg_req`` high for the next access. ``reg_ack`` is sampled high at most
``REG_ACK_BOUND`` (16) ``reg_clk`` edges after the first edge that samples the
access's request (for back-to-back accesses, the edge after the previous
``reg_ack``), counting only edges after both reset pins have been released.
This bound holds with every tone running and the sequencer staging.

``reg_clk`` may stop between any two of its edges outside a reset. The
register port then holds its state, and an access in progress completes once
the clock runs again. ``REG_ACK_BOUND`` counts only the edges that come.

Resets
------

Each reset is asserted asynchronously and released synchronously in its own
domain. The assertion may come at any time. The release must come with the
window of the other inputs of its clock: ``core_rst_n`` between 0 and 333 ps
(312.5 ps in grade G16) after a rising ``core_clk`` edge at the block's
registers, as ``sync_in``, and
``reg_rst_n`` between 0 and 2.25 ns after a rising ``reg_clk`` edge, as the
register port's inputs. A slice then leaves reset at the edge that follows
its release, so slices that are released together start together. The registers, the queue pointers, the sequencer, the tones (all
inactive), the busy and pending marks and the output stage are in the core
domain. The register port's request and acknowledge logic is in the
``reg_clk`` domain. SRAM contents are kept by every reset, and the queue is
empty after a core reset.

==============  ================================  =====================================
Reset           Minimum length                    Cleared
==============  ================================  =====================================
``core_rst_n``  ``CORE_RESET_CYCLES`` (32)        every core register but the staging
                ``core_clk`` cycles               registers, queue emptied, all tones
                                                  inactive, counts 0
``reg_rst_n``   ``REG_RESET_CYCLES`` (4)          the request and acknowledge logic
                ``reg_clk`` cycles
==============  ================================  =====================================

Both clocks must run during either reset. ``sync_in`` is ignored while the
core is in reset.

Outputs during a reset
^^^^^^^^^^^^^^^^^^^^^^

``dac_valid``, ``dac_sample``, ``reg_ack`` and ``reg_rdata`` come straight
from registers, so they change only on a rising edge of their own clock, also
when a reset is asserted. A reset reaches them through its synchronizer and
one or two register stages, so they run on for a few edges after the pin
falls. Counted from the first rising edge of the named clock after the pin
falls (edge 1), in the RTL:

==============  ===============================  ============================  ======================
Reset           Output                           May still change at edges     Low from edge
==============  ===============================  ============================  ======================
``core_rst_n``  ``dac_valid``, ``dac_sample``    1 and 2 of ``core_clk``       3 of ``core_clk``
``core_rst_n``  ``reg_ack``                      1 and 2 of ``reg_clk``        3 of ``reg_clk``
``reg_rst_n``   ``reg_ack``, ``reg_rdata``       1 and 2 of ``reg_clk``        3 of ``reg_clk``
==============  ===============================  ============================  ======================

They stay low until the reset is released and the logic behind them has
left reset. In the layout the assertion reaches the synchronizers less than
one ``core_clk`` period after the pin (the release notes give the figure of
each release), and the first register that samples it may take one more
edge to settle. A pin that falls just before an edge loses that edge, and
one that falls on it may lose it to the settling, never both, so the chip
should count on one edge more than the table gives: the fourth edge of the
named clock. ``core_clk`` runs through every core reset. The serializer
ignores ``dac_valid`` from the assertion of ``core_rst_n`` until the release,
or waits until it is low.

What each side sees of the other's reset
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each side learns of the other's reset through a ready flag that crosses a
three-stage synchronizer. The other side's raw reset pin clears only the first
stage, so the flag falls at the second rising edge of the receiving clock
after the pin falls (RTL), and two clean stages resynchronize that fall before
any logic sees it. The flag rises again three edges after the other side has
left reset.

A core reset alone, by the phase of a register access:

- The access has not reached the core, or the core is carrying it out: the
  register side withdraws it at the third ``reg_clk`` edge. Once the core is
  out of reset the register side sends it again, and the core carries it out
  after its reset. A write may also have taken effect before the reset.
- The core finished the access and raised its acknowledge at least one
  ``reg_clk`` edge before the pin fell: ``reg_ack`` can still come at the
  first or second ``reg_clk`` edge. The access then took effect before the
  reset. A staging register and a word of the efficiency table keep what it
  wrote, a segment that it pushed is lost with the queue, and any other
  register that it wrote is cleared.
- The core finished the access later than that: no ``reg_ack`` comes from
  this execution. The access is carried out again after the reset, and
  ``reg_ack`` comes from that second execution.
- The host has seen ``reg_ack``: the reset does not touch the access.

After its reset the core takes a request only once it has seen the request
low, so a request that stayed out through the reset is carried out once,
after the register side has withdrawn it and sent it again. In every case
``reg_ack`` acknowledges an access that the core carried out either after its
latest reset or before that reset's pin fell.

A register reset alone, by the phase of a register access:

- The access has not reached the core: it is lost.
- The core has seen the request, up to the second ``core_clk`` edge after
  the pin falls: the core carries it out, and no acknowledge is given, apart
  from a ``reg_ack`` at the first or second ``reg_clk`` edge for an access that
  the core had already finished. The host shares the register side's reset and
  must ignore that pulse.
- After the reset the register side accepts a request only once the core has
  seen the old request withdrawn, so an old acknowledge never completes a new
  request.

Both resets together clear the request and acknowledge logic on both sides,
and no access is in progress afterwards.

Tile ports
----------

The tile ``yushan_tile`` is a hard block, placed twelve times.

=======================  ====  ======  ==================================================
Port                     Dir   Edge    Function
=======================  ====  ======  ==================================================
``chain_sum_in[24:0]``   in    west    partial sum of the slot
``chain_bus_in[47:0]``   in    west    update bus beat of the slot
``chain_sum_out[24:0]``  out   east    partial sum plus this tile's products
``chain_bus_out[47:0]``  out   east    beat, with AMP replaced by REPORT for owned tones
``core_clk``             in    south   core clock
``core_rst_n``           in    south   synchronous reset, active low, from a top register
``scan_en``              in    south   scan shift enable
``test_mode``            in    south   scan test mode
``scan_in[3:0]``         in    south   scan chain inputs
``scan_out[3:0]``        out   south   scan chain outputs, each from a lock-up latch
``tile_index[3:0]``      in    south   strapped tile number, 0 .. 11
=======================  ====  ======  ==================================================

Both chain buses pass the tile in exactly ``CHAIN_LATENCY`` cycles. The tile
adds to the sum of each slot the products of its tones of that slot's half,
for the sample that the slot carries. Inputs are registered at the west edge
and outputs come from registers at the east edge.

Package constants
-----------------

======================== ====== =================================================================
Constant                 Value  Meaning
======================== ====== =================================================================
``LANES``                5      evaluator lanes per tile (2 to 5)
``TILES``                12     tiles in the chain
``NUM_TONES``            120    ``24*LANES``
``CHAIN_LATENCY``        2      cycles per tile, at most 3
``UPDATE_DELAY``         7      samples from an APPLY or AMP slot to its effect
``REPORT_OFFSET``        5      a REPORT in sample ``s`` carries the frequency of ``s + 5``
``BUSY_SAMPLES``         23     samples from an APPLY to the end of busy
``LATE_LEAD``            11     ``UPDATE_DELAY + 4``
``LEAD_WINDOW``          512    largest lead at which a segment is taken
``QUEUE_DEPTH``          256    segments
``SYNC_LATENCY``         32     cycles from a sync to ``dac_valid`` of sample 0
``FIRST_SAMPLE_LATENCY`` 36     cycles from the core reset's release to ``dac_valid`` of sample 0
``REG_ACK_BOUND``        16     ``reg_clk`` cycles
``CORE_RESET_CYCLES``    32     ``core_clk`` cycles
``REG_RESET_CYCLES``     4      ``reg_clk`` cycles
======================== ====== =================================================================

``CHAIN_LATENCY``, ``UPDATE_DELAY``, ``REPORT_OFFSET``, ``BUSY_SAMPLES``,
``SYNC_LATENCY`` and ``FIRST_SAMPLE_LATENCY`` follow from the pipeline depths,
which the plan gives.
