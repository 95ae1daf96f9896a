# Hand-off SDC of one level and mode, as sign-off reads it on the final database
source [file dirname [info script]]/../common/session.tcl

set level $::env(LEVEL)
set mode $::env(MODE)
source [file dirname [info script]]/../[dict get {tpr_port port tpr_top top} $level]/settings.tcl

read_views $macros slow
if {$level eq "tpr_top"} {
  read_lef $::env(PORT_VIEWS)/tpr_port.lef
  read_liberty $::env(PORT_VIEWS)/tpr_port_slow.lib
}
read_db $::env(INPUT)
read_spef $::env(SPEF)

# The port delays of the committed SDC count from the mean clock arrival at
# the registers, which it measures in the session. Written out, they keep
# the register nearest that mean as their -reference_pin, so the file needs
# neither the sign-off command's Tcl nor SDC_MODE.
set ::clock_tree_built 1
read_constraints $::env(SDC) $mode
set_propagated_clock [all_clocks]
write_sdc -digits 4 $::env(OUTPUT)
