# tpr_port placed DEF for the layout picture
source [file dirname [info script]]/../common/session.tcl
source [file dirname [info script]]/settings.tcl

read_views $macros
read_db $::env(INPUT)
write_def $::env(DEF)
