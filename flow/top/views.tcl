# tpr_top session: kit views, banks and the partition's abstract
source [file dirname [info script]]/../common/session.tcl
source [file dirname [info script]]/settings.tcl

read_views $macros
read_lef $::env(PORT_VIEWS)/tpr_port.lef
read_liberty $::env(PORT_VIEWS)/tpr_port_slow.lib

set reports $::env(REPORTS)
file mkdir $reports
