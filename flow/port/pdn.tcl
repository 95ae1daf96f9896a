# tpr_port power grid: Metal1 rails, Metal5 and TopMetal1 straps
source [file dirname [info script]]/../common/session.tcl
source [file dirname [info script]]/settings.tcl

read_views $macros
read_db $::env(INPUT)

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard-cell grid
# The TopMetal1 straps are the supply pins that the top's TopMetal2 straps
# land on.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch \
  -offset $topmetal1_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The standard-cell grid does not reach the SRAMs' supply pins, which run upright on
# Metal4 (VDD!, VDDARRAY!, VSS!). Close Metal5 straps cross all of them.
define_pdn_grid -name sram -macro -cells [list {*}$macros] -voltage_domains CORE \
  -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset [expr {$sram_strap_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Metal5 straps over the rows
# Metal5 runs parallel to the rails, so pdngen finds no crossing between
# them and, with the straps in the core grid, reports every rail between two
# straps as an unrepairable channel (PDN-0178, PDN-0179). The straps are
# therefore a grid of their own, joined to TopMetal1 only. Each one lies
# centred on a rail of its own net, so the rails' stacks to TopMetal1 of the
# other net keep their path through Metal5.
define_pdn_grid -name rows -voltage_domains CORE
add_pdn_stripe -grid rows -layer Metal5 -nets {VDD VSS} -width $row_strap_width \
  -pitch $row_strap_pitch -spacing [expr {$row_height - $row_strap_width}] -offset $row_strap_offset
add_pdn_connect -grid rows -layers {Metal5 TopMetal1}

pdngen

write_db $::env(OUTPUT)
