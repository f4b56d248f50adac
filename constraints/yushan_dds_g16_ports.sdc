# PORT BUDGETS
# The mode's file sets core_period and reg_period (ps) and the clocks before it sources this file.
# The serializer budgets keep their fractions of the core period at 1.6 GHz: sync_in half of 625 ps and
# the sample outputs 0.4 of it.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# Register port, on reg_clk
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_outside -max 2250 $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max 2250 $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

# Sample sync and sample output, on core_clk
set_input_delay {*}$core_outside -max 312.5 [get_ports sync_in]
set_input_delay {*}$core_outside -min 0 [get_ports sync_in]
set dac_outputs [get_ports {dac_sample[*] dac_valid}]
set_output_delay {*}$core_outside -max 250 $dac_outputs
set_output_delay {*}$core_outside -min 0 $dac_outputs

# Scan and test ports take a tenth of their clock's period.
set core_scan_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core_outside -max [expr {$core_period / 10}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {$core_period / 10}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$reg_outside -max [expr {$reg_period / 10}] [get_ports {scan_in[4]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$reg_outside -max [expr {$reg_period / 10}] [get_ports {scan_out[4]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[4]}]

source constraints/yushan_dds_g16_resets.sdc
