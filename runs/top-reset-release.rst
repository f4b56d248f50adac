Top: the release of the resets, timed at the pin
================================================

Up to release 1.0 the block's constraints gave ``core_rst_n`` and
``reg_rst_n`` an input delay of 0 against their clock and bounded every path
from them by one period of the receiving clock with ``-ignore_clock_latency``
and no hold check. That bounds the paths, but it gives the chip no window in
which to release the reset, although the integration notes asked the chip to
release ``core_rst_n`` to all four slices from one ``core_clk`` register so
that they start together. The block's views also counted the capture
clock's latency into those bounds, up to 343 ps (``top-block-views.rst``).

Constraints
-----------

``constraints/yushan_dds_resets.sdc``, sourced by both modes and the layout:

- The release of ``core_rst_n`` takes ``sync_in``'s budget, 333 ps at most
  and 0 ps at least after the ``core_clk`` edge at the registers' mean
  arrival, and ``reg_rst_n`` the register port's, 2,250 ps and 0 ps against
  ``reg_clk``. Recovery and removal are timed at the synchronizers' clear and
  set pins. A ``[[timing.port]]`` entry holds ``core_rst_n`` to its window in
  both modes; ``reg_rst_n`` falls under the register port's entries.
- The assertion stays asynchronous. Its paths are bounded by two periods of
  the receiving clock after the budget, with no hold check.
- The release into the other clock's ready synchronizer, whose input is
  still low then, is bounded by one ``reg_clk`` period after the budget.
- In the functional mode the release's paths to registers and outputs
  through the synchronizers' scan bypass are false. Synthesis merged the
  bypass into an OA222 with a redundant term, in which the reset pin keeps a
  path that ``test_mode = 0`` does not cut.

Runs
----

A timer session on the 1.0 layout with the new constraints (top with the
tiles' models, sign-off's extraction) showed what the layout lacked::

    u_core_reset_sync.u_first/RESETN   removal, func SS   required 459.3  arrival 408.3  slack -51.0
    u_core_reset_sync.u_second/SETN    removal, func SS   required 446.5  arrival 408.4  slack -38.1
    u_core_reset_sync.u_first/RESETN   removal, func FF   slack -36.3
    u_reg_reset_sync.u_first/RESETN    removal, func FF   slack -2.3

The synchronizer's clock arrives about 55 ps after the mean at SS, and the
reset's input buffer reached it in 58 ps. Recovery had 195 ps at SS. With
the checks in the layout constraints, the flow's hold repair put delay
buffers on both reset inputs.

The first whole sign-off run with the new constraints (S9, working tree)
failed, because those constraints still gave the assertion an input delay of
its own, without the reference pin, through ``set_input_delay -fall``. The
sign-off command read that delay in place of the release's (``the SDC has
[-0.3801, -0.3801] ns against the mean clock arrival at SS``) and timed the
release from the bare clock edge, so removal failed by 287 ps at SS and the
bypass's hold in the shift mode by 259 ps. Both edges now share the
release's window, and the assertion's bound counts from the end of it. The
same run also failed ``levels``, because the tile's last whole run in that
build predated ``c12ad66``, and ``record``, because the figures had moved.

The flow's hold repair put delay buffers on ``core_rst_n``'s input.
Sign-off's figures on the final layout (S10, func mode):

========================================  ============  ============
Check (worst, ps)                          1.0 layout    final layout
========================================  ============  ============
removal at the core synchronizer, SS      -51.0         +67.5
removal at the core synchronizer, FF      -36.3         +22.7
recovery at the core synchronizer, SS     +195.1        +60.1
removal at the register synchronizer, FF  -2.3          +29.7
========================================  ============  ============

The 1.0 column is from the timer session above, the final one from the
sign-off command's own reports.
