# tpr_port session: kit views and SRAMs
source [file dirname [info script]]/../common/session.tcl
source [file dirname [info script]]/settings.tcl

# Stages that repair hold load the fast corner beside the slow one.
if {[info exists ::env(CORNERS)] && $::env(CORNERS) eq "slow fast"} {
  read_views_corners $macros
} else {
  read_views $macros
}

set reports $::env(REPORTS)
file mkdir $reports
