# The layout tool buffers nets that switching neighbours could disturb (inputs of blocks, wires over
# hardened blocks), which no limit of the sign-off asks for. At the top's global route that took 2,523
# buffers in 2,293 nets for no change in slack, so these cures are off.
set_signoff_parts -noise_cures 0
