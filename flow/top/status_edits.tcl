# STAGING BUSY FROM THE TAKE
# The staging-busy register now takes (mark != 0 || set_valid || take_stage) under the core reset. Its
# input already holds the first term under the reset, from an inverter behind the mark tree's last gate.
# set_valid's input is an AND2 of the reset and take_stage, which also enables the staging registers'
# clock gate, and its QN holds set_valid inverted. The inverter gives way to a NAND2 whose second input is
# low while a take is in flight:
#   D = !(!D_old & !((set_valid | take_stage) & reset))
# The gates that read set_valid's register stand beside it, since its QN drives the mark banks with little
# slack, and the NAND2 beside the staging-busy register. The registers keep their RTL names in every
# grade's layout.
proc status_net {name pin} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "status_edits: no instance $name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "status_edits: $name has no net on $pin" }
  return [$iterm getNet]
}

set busy {u_scheduler.u_sequencer.staging_busy$_DFF_P_}
set staged {u_scheduler.u_sequencer.set_valid$_DFF_P_}
set stage_gate {u_scheduler.u_sequencer.u_stage_gate.u_icg}
set old_input [status_net $busy D]
set staged_inverted [[status_net $staged QN] getName]
set take [[status_net $stage_gate ENA] getName]

# The old input's inverter must drive the register alone, so that it can go.
set inverter [[$old_input getFirstOutput] getInst]
if {![string match INV* [[$inverter getMaster] getName]] || [llength [$old_input getITerms]] != 2} {
  error "status_edits: [$old_input getName] is not an inverter's output with the staging-busy register as its one load"
}
set marks_idle [[status_net [$inverter getName] A] getName]

# The reset is the input of set_valid's AND2 that is not the take.
set gate [[[status_net $staged D] getFirstOutput] getInst]
set inputs [list [[status_net [$gate getName] A] getName] [[status_net [$gate getName] B] getName]]
if {![string match AND2* [[$gate getMaster] getName]] || [lsearch -exact $inputs $take] < 0 || [lindex $inputs 0] eq [lindex $inputs 1]} {
  error "status_edits: set_valid's input is not an AND2 of the take ($take) and another net"
}
set reset [lindex $inputs [expr {1 - [lsearch -exact $inputs $take]}]]

eco::add_net status_staged_net
eco::add_inst status_staged INVx1_ASAP7_75t_R $staged
eco::place_beside status_staged $staged
eco::connect status_staged Y status_staged_net
eco::connect status_staged A $staged_inverted

eco::add_net status_idle_net
eco::add_inst status_idle OAI21x1_ASAP7_75t_R $staged
eco::place_beside status_idle $staged
eco::connect status_idle Y status_idle_net
eco::connect status_idle A1 status_staged_net
eco::connect status_idle A2 $take
eco::connect status_idle B $reset

eco::add_net status_busy_net
eco::add_inst status_busy NAND2x1_ASAP7_75t_SL $busy
eco::place_beside status_busy $busy
eco::connect status_busy Y status_busy_net
eco::connect status_busy A $marks_idle
eco::connect status_busy B status_idle_net
eco::connect $busy D status_busy_net
eco::remove_inst [$inverter getName]
