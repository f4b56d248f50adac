Top power grid: drop at the tone mirror and the top edge of M7
==============================================================

The first whole sign-off of the top failed static IR drop at the tone mirror (``fakeregfile_128x64``),
which draws 11.2 mW in the workload, the most of the three SRAMs, on 8.36 by 33.6 um::

    fail drop/VDD: 2.5243 % (at most 2), 17.7 mV at u_scheduler.u_refresh.u_memory.u_macro (4.18, 148.704)
    fail drop/VSS: 2.3771 % (at most 2), 16.6 mV at u_scheduler.u_refresh.u_memory.u_macro (4.18, 148.32)

The current reaches the SRAM's M4 pins from the M9 pins through M8, the least-width M7 straps, M6 and
M5. Halving the M5 pitch to 2.7 um brought VDD to 2.08%. The M7 straps, which the reserved tracks hold to
the least width, were the larger share: they now come every 7 reserved pitches (1.344 um) instead of 14,
and M8 every 5.4 um instead of 10.8, which halves both their number of parallel paths and their length.
The top's signals keep two M7 tracks in three minus one in seven.

The same run failed DRC on 51 V7 cuts at y = 207.98 um (``V7.M7.EN.1``, 11 nm enclosure on two opposite
sides): pdngen had trimmed the M7 straps at the top M8 strap, 4 nm past its cuts. The M7 straps now run
to the die's edges (``-extend_to_boundary``).

==========================  ==========  ==========  ================
Sign-off                    first run   M5 2.7 um   M7 1.344, M8 5.4
==========================  ==========  ==========  ================
IR drop VDD                 2.52%       2.08%       1.13%
IR drop VSS                 2.38%       under 2%    1.10%
V7.M7.EN.1 markers          51          0 (*)       0
==========================  ==========  ==========  ================

(*) the M7 ends changed together with the M5 pitch; the second run's DRC found no marker.
The SRAM power is Liberty's and the 3 mW estimate per SRAM of the limits, so the drop is an
estimate. The tile's own drop (its 1% share) adds to this figure.
