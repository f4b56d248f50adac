Top clock tree: SRAM clock pins on the register tree
====================================================

After the tree we first hung each SRAM clock pin on the nearest leaf net of the register tree. The
refresh SRAM's ``rclk`` and ``wclk`` (25 fF each) landed on one leaf, which also clocks the output
stage's port registers. At global route that leaf was the latest of the column::

    461.6  u_output_stage.rounded_late[10]$_DFF_P_/CLK
    461.5  u_scheduler.u_refresh.u_memory.u_macro/rclk
    455.8  u_output_stage.dac_sample[7]$_DFFE_PP_/CLK

The SRAM pins now get a buffer each, a copy of the nearest free-running leaf buffer fed from the same
net, so they arrive with their registers without slowing a leaf. Leaves behind clock gates are passed
over.

==========================  ====================  ====================
Global route, SS            shared leaves         own buffers
==========================  ====================  ====================
column registers            381.0 to 461.6 ps     379.3 to 415.7 ps
skew across the block       80.6 ps               36.4 ps
worst setup slack           +38.4 ps              +51.6 ps
==========================  ====================  ====================

The output stage's registers feed ``dac_sample``, so the late leaf would have been close to sign-off's
limit of 30 ps between port registers and the mean arrival.
