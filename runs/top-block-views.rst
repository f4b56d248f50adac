Top: the block's Liberty views against flat timing
==================================================

Release 1.0 handed over Liberty views of the block that were compared with
flat timing but held to no bar. At the resets they were up to 343 ps
optimistic. This record follows the three ways of writing them that we
tried, until every timed port was within the tile's 10 ps in both modes at
SS, TT and FF.

The check
---------

``flow/handoff/check_block_views.py`` times the block twice in each mode and
corner: flat, from the hand-off netlists and parasitics of both levels, and
as one instance of its model in a netlist of its own ports, under the same
constraints. It compares the required times at every input, the arrivals at
every output, and the delay from an input to an output where an input
launches a path to one. Every figure must lie within 10 ps. A figure on one
side only fails, unless the mode does not time that port (the scan inputs in
the functional mode), and so does a port compared in no mode. ``make
handoff`` runs it on its own six flat sessions, and the own checks of ``make
signoff`` on the six flat sessions they already run. A case 11 ps off
(``tests/cases/handoff/views/model_SS_11ps_off.tsv``) fails it.

Two changes to the comparison itself came first. The required time at an
input is now taken from the paths that end at a register's or a model's
check. A path to an output counts from the output delay's reference pin, a
register clock pin inside the block that a model has no counterpart of, so
it put the shift mode's ``core_rst_n`` 384 ps apart although both sides had
the same delay. Those paths are compared as delays from input to output.
And an output's arrival now leaves out paths that have no check there, the
false ones among them.

First way: the writer's model (1.0)
-----------------------------------

One writer session a corner, from the layout constraints with ``test_mode``
and ``scan_en`` free. The writer leaves out exceptions with ``-through`` or
``-to``. Run on the 1.0 layout (``build/handoff_try/views``, functional mode
only)::

    block views func SS setup: worst 342.6 ps at reg_rst_n rise: required 918.9 ps with the model, 576.3 ps flat
    block views func SS hold: worst 15.3 ps at reg_wdata[27] fall: required 0.5 ps with the model, -14.8 ps flat

The resets' maximum-delay bounds, with ``-ignore_clock_latency``, were
dropped, so the arcs counted the capture clock's latency.

Second way: reset arcs from the block's timing
----------------------------------------------

The resets now have a window at the pin (``top-reset-release.rst``), and
``flow/handoff/model_arcs.py`` writes the reset pins' arcs from the block's
own timing in each mode, the top with the tiles' models: each arc goes in at
zero, one session of that model gives the required time that zero yields,
and the arc is set so that the model's required time equals the block's. The
functional mode's arcs stand under ``when : "!test_mode"``, the shift mode's
under ``when : "test_mode"``. OpenSTA honours such a condition under case
analysis, for check and delay arcs alike (a two-cell test). Result on the
reset-constraint layout (``build/handoff_work/yushan_dds/views_check``, both
modes)::

    FAIL  block views func SS hold: 106 arcs, 5 beyond 10 ps; worst 15.0 ps at reg_wdata[16] fall: required -7.1 ps with the model, -22.1 ps flat
    FAIL  block views func SS clock to output min: 110 arcs, 1 beyond 10 ps; worst 10.5 ps at dac_valid rise from ^
    FAIL  block views shift SS clock to output max: 110 arcs, 1 beyond 10 ps; worst 10.9 ps at dac_valid rise from ^
    35 passed, 8 failed

The resets' constraint arcs were within the bar. ``dac_valid`` failed
because its delay arcs still came from one session with ``test_mode`` free,
which takes the worst of both values. ``reg_wdata[16]``'s falling hold was
15 ps pessimistic at SS, 10.6 at TT and 7.7 at FF, while its rising hold
matched within 0.5 ps. A timer session on the same layout gives a library
hold time of +5.4 ps for a falling D and -8.9 ps for a rising one at that
flip-flop; the writer's falling arc does not follow the first. We did not
find the cause inside the writer.

Third way: models by mode, constraint tables moved to the block's timing
------------------------------------------------------------------------

The writer now runs once with ``test_mode`` at 0 and once at 1, and
``model_arcs.py`` joins the two models, giving the pins whose arcs differ
(``core_rst_n``, ``reg_rst_n``, ``dac_valid``, ``reg_ack``) both sets under
their conditions. The constraint tables at the other inputs keep the
writer's shape, and each moves by the difference between the model's and the
block's required time at the specification's port driver
(``BUFx4_ASAP7_75t_R``), from the same sessions as the reset arcs. In this
run the delay arcs were still the writer's. Result on the same layout::

    block views: 115 ports, 113 compared in some mode
    INFO  func SS     0.0 sync_in    0.0 scan_in[4]    8.4 dac_valid    7.7 dac_valid    6.6 reg_rst_n
    INFO  shift SS    0.7 scan_in[1] 1.0 scan_in[2]    6.4 reg_ack      0.6 reg_rdata[26]  7.8 reg_rst_n
    40 passed, 0 failed

The columns are setup, hold, clock to output (late, early) and input to
output. ``scan_en`` and ``test_mode`` are held constant in both modes and are
the two ports not compared.

On the final layout, whose top routes no signal on M7
(``top-m7-coupling.rst``), the same model put ``reg_ack``'s clock to output
11.5 ps late at SS and its delay from ``reg_rst_n`` 11.3 ps long, and the
shift mode's ``dac_valid`` and ``reg_ack`` compared an input's path in one
session against a register's in the other. Two more changes followed. The
delay tables move like the constraint tables, by the difference between the
block's and the model's arrival at the specification's load of 5 fF, the
early tables (which the writer marks with an ``sdf_cond``) by the early
arrival. And the paths to each output are listed one by one, up to 50 of
them, because a register's path and an input's path can share one arrival in
the timer's graph, where the earlier hides the other, and the reset input's
new delay buffers made that happen at ``dac_valid``. Against the block's own
session, which the fit reads, the model then lies within 1.0 ps at SS in both
modes; the flat figures are those of the release build.

What this rests on
------------------

- At the inputs, the model's constraint arcs now equal the block's own timing
  at the port driver of the specification, taken with the tiles' models. The
  flat comparison is independent for paths through the tiles. For paths that
  stay in the top it is a second timer session on the same netlist and
  parasitics, so there it mostly shows that the fit was applied.
- The reset pins' arcs are scalar, at the port driver's slew. A chip that
  drives the resets with a very different slew gets no correction for it.
- The writer's shape of the other tables is kept, so a different port slew
  moves their values as the writer found.
- The final figures are those of the release build (doc/release.rst).
