# Pins under the strict antenna deck's marks on the routed database
source $::env(LEVEL)/load.tcl
source [file dirname [info script]]/strict_diodes.tcl

read_db $::env(INPUT)
set pins [strict_mark_pins [ord::get_db_block] $::env(MARKS)]

set handle [open $::env(OUTPUT).new w]
dict for {key ratio} $pins {
  puts $handle [list {*}$key $ratio]
}
close $handle
file rename -force $::env(OUTPUT).new $::env(OUTPUT)
