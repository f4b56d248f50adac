# STAGING BUSY FROM THE TAKE
# The staging-busy register now takes (mark != 0 || set_valid || take_stage) under the core reset. Its
# input already holds the first term under the reset, from an inverter, set_valid's input holds take_stage
# under the reset, and the reset and set_valid reach their registers' QN inverted. The inverter gives way
# to a NAND2 whose second input is low while a take is in flight:
#   D = !(!D_old & !(set_valid_D | !(reset_QN | set_valid_QN)))
# The registers keep their RTL names in every grade's layout.
set block [ord::get_db_block]

proc status_net {name pin} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "status_edits: no instance $name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "status_edits: $name has no net on $pin" }
  return [$iterm getNet]
}

set busy {u_scheduler.u_sequencer.staging_busy$_DFF_P_}
set staged {u_scheduler.u_sequencer.set_valid$_DFF_P_}
set reset {scheduler_rst_n$_DFF_P_}
set old_input [status_net $busy D]
set staged_input [[status_net $staged D] getName]
set staged_inverted [[status_net $staged QN] getName]
set reset_inverted [[status_net $reset QN] getName]

# The old input's inverter must drive the register alone, so that it can go.
set inverter [[$old_input getFirstOutput] getInst]
if {![string match INV* [[$inverter getMaster] getName]] || [llength [$old_input getITerms]] != 2} {
  error "status_edits: [$old_input getName] is not an inverter's output with the staging-busy register as its one load"
}
set marks_idle [[status_net [$inverter getName] A] getName]

eco::add_net status_staged_net
eco::add_inst status_staged NOR2x1_ASAP7_75t_R $staged
eco::connect status_staged Y status_staged_net
eco::connect status_staged A $reset_inverted
eco::connect status_staged B $staged_inverted

eco::add_net status_idle_net
eco::add_inst status_idle NOR2x1_ASAP7_75t_R $busy
eco::connect status_idle Y status_idle_net
eco::connect status_idle A $staged_input
eco::connect status_idle B status_staged_net

eco::add_net status_busy_net
eco::add_inst status_busy NAND2x1_ASAP7_75t_SL $busy
eco::connect status_busy Y status_busy_net
eco::connect status_busy A $marks_idle
eco::connect status_busy B status_idle_net
eco::connect $busy D status_busy_net
eco::remove_inst [$inverter getName]
