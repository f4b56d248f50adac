Top global route: buffers against crosstalk
===========================================

The first global route of the top ended with 2,523 new buffers in 2,293 nets from ``repair_design``,
with the column's utilization rising accordingly::

    [INFO RSZ-9972] Found 2635 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 2523 buffers in 2293 nets.

These are the layout tool's own cures for nets that switching neighbours could disturb: inputs of the
tiles and SRAMs and wires over them. No sign-off limit asks for them, and the slack did not move. We
turned the cures off in ``tools/layout_settings.tcl``, which the top's placement and later stages source.

=========================  ===========  ===========
Global route               cures on     cures off
=========================  ===========  ===========
buffers from repair        2,523        0
worst setup slack, SS      +28.3 ps     +28.3 ps
worst hold slack, FF       -12.1 ps     -12.1 ps
channel cells at place     185 BUF      16 BUF
=========================  ===========  ===========

Placement with the cures off put 17,721 cells at 63.0% column utilization, against 18,311 at 64.0%.
Whether the tile should do the same is left to its owner; its stages do not read the setting.
