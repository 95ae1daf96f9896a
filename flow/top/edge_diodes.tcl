# Antenna diodes at the partitions' edges
# The partition's abstract has no antenna values, so neither the router nor
# sign-off sees the gate behind a partition input, nor the top gate whose
# driver lies inside a partition and joins the top's wire only on a high
# metal. T10's and T11's GDS carried 49 such gates over a ratio of 200 (up to
# 705) in the kit's deck made stricter. Each partition input and each top
# gate that a partition drives gets an sg13g2_antennanp beside its pin before
# global routing; legalization takes the partitions' diodes into the band.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[$block getDataBase] findMaster $antenna_diode]

proc place_edge_diode {block master net x y} {
  global edge_diode_count
  incr edge_diode_count
  while {[$block findInst edge_diode_$edge_diode_count] ne "NULL"} { incr edge_diode_count }
  set diode [odb::dbInst_create $block $master edge_diode_$edge_diode_count]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}

set ::edge_diode_count 0
set inputs 0
set driven 0
foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne $port_master} continue
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} { error "edge diodes: [$partition getName]/[[$iterm getMTerm] getName] has no shape" }
      place_edge_diode $block $diode_master $net $x $y
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal] || [[$inst getMaster] getType] ne "CORE"} continue
        lassign [$inst getLocation] x y
        place_edge_diode $block $diode_master $net $x $y
        incr driven
      }
    }
  }
}
puts "edge diodes: $inputs at partition inputs, $driven at top gates driven by a partition"

global_connect
detailed_placement
check_placement -verbose
