# tpr_top session: kit views, banks and the partition's abstract
source [file dirname [info script]]/../common/session.tcl
source [file dirname [info script]]/settings.tcl

# Stages that repair hold load the fast corner beside the slow one.
if {[info exists ::env(CORNERS)] && $::env(CORNERS) eq "slow fast"} {
  read_views_corners $macros
  read_lef $::env(PORT_VIEWS)/tpr_port.lef
  foreach corner {slow fast} {
    read_liberty -corner $corner $::env(PORT_VIEWS)/tpr_port_$corner.lib
  }
} else {
  read_views $macros
  read_lef $::env(PORT_VIEWS)/tpr_port.lef
  read_liberty $::env(PORT_VIEWS)/tpr_port_slow.lib
}

set reports $::env(REPORTS)
file mkdir $reports
