set period 1000
source [file join [file dirname [info script]] tiny_clocks.sdc]
source /opt/signoff/sdc.tcl
