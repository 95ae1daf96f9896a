# Hand-off abstract and timing views of one level read back
source [file dirname [info script]]/../common/platform.tcl

set level $::env(LEVEL)
set folder $::env(FOLDER)
set supply_layer $::env(SUPPLY_LAYER)

# abstract
read_lef $tech_lef
read_lef $folder/$level.lef
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} { error "$folder/$level.lef has no macro $level" }
set lef_pins {}
set supplies {}
foreach mterm [$master getMTerms] {
  lappend lef_pins [$mterm getName]
  if {[$mterm getSigType] eq "SIGNAL"} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict set supplies [$mterm getName] [[$box getTechLayer] getName] 1
    }
  }
}
set obstructions [llength [$master getObstructions]]
puts "$level.lef: [llength $lef_pins] pins, supplies [dict keys $supplies], $obstructions obstructions"
foreach supply {VDD VSS} {
  if {![dict exists $supplies $supply $supply_layer]} {
    error "$level.lef: $supply has no pin on $supply_layer"
  }
}
if {!$obstructions} { error "$level.lef has no obstruction" }

# timing views, with the pins of the abstract in each corner
foreach corner {slow typ fast} {
  read_liberty $folder/${level}_$corner.lib
  set lib_pins {}
  foreach pin [get_lib_pins ${level}_$corner/$level/*] {
    if {![$pin is_bus]} { lappend lib_pins [get_name $pin] }
  }
  puts "${level}_$corner.lib: [llength $lib_pins] pins"
  if {[lsort $lef_pins] ne [lsort $lib_pins]} {
    error "${level}_$corner.lib and $level.lef differ in their pins"
  }
}
puts "views of $level read back"
