# tpr_top power grid
source [file dirname [info script]]/load.tcl

read_db $::env(INPUT)

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

# rows and the strip
# TopMetal1 straps stop at the partitions, whose abstracts block that layer.
# TopMetal2 runs over the whole strip in VDD and VSS pairs. The first pair
# lies over the port buffer rows under the partitions, whose TopMetal1
# stubs have no other way up, so a pair must fit in those rows.
define_pdn_grid -name strip -pins TopMetal2
add_pdn_stripe -grid strip -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid strip -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch \
  -offset $topmetal1_offset
add_pdn_stripe -grid strip -layer TopMetal2 -width $topmetal2_width -spacing $topmetal2_spacing \
  -pitch $topmetal2_pitch -offset $topmetal2_offset
add_pdn_connect -grid strip -layers {Metal1 TopMetal1}
add_pdn_connect -grid strip -layers {TopMetal1 TopMetal2}

# banks
# Their supply pins run upright on Metal4. Metal5 straps cross them and
# reach the strip's TopMetal1.
define_pdn_grid -name bank -macro -cells $bank_master \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid bank -layer Metal5 -width $bank_strap_width -pitch $bank_strap_pitch \
  -offset [expr {$bank_strap_pitch / 5}]
add_pdn_connect -grid bank -layers {Metal4 Metal5}
add_pdn_connect -grid bank -layers {Metal5 TopMetal1}

# partitions
# Their own grid ends in TopMetal1 straps, which are their supply pins.
define_pdn_grid -name partition -macro -cells $port_master
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen

write_db $::env(OUTPUT)
