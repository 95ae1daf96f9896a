# tpr_top scan chains, stitched by location on the placed database
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/../common/scan_chains.tcl

read_db $::env(INPUT)

# Every register of the top runs on clk_core. The partitions' chains pass
# straight through their own ports.
set block [ord::get_db_block]
set registers {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  if {[clock_root $inst] ne "clk_core"} {
    error "[$inst getName] is not clocked by clk_core"
  }
  lappend registers $inst
}
set chains {}
foreach chain $scan_chains_top {
  lappend chains [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
set band [expr {round($scan_band * [$block getDbUnitsPerMicron])}]
stitch_domain $block $registers $chains scan_en $synchronizer_first_stage $scan_max_length $band

# chain port buffers
# Stitching joins each chain port straight to its end register, after
# buffer_ports has run, so each gets a buffer of its own beside its pin.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set core [$block getCoreArea]
set x_high [expr {[$core xMax] - [$buffer_master getWidth]}]
set y_high [expr {[$core yMax] - [$buffer_master getHeight]}]
foreach chain $scan_chains_top {
  foreach {port side} [list "scan_in\[$chain\]" in "scan_out\[$chain\]" out] {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set name "scan_${side}_buffer_$chain"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    if {$side eq "in"} {
      set chain_net [odb::dbNet_create $block ${name}_net]
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $chain_net
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $chain_net
    } else {
      $bterm disconnect
      set port_net [odb::dbNet_create $block $port]
      $bterm connect $port_net
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $port_net
    }
    set pin [$bterm getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), $x_high)}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), $y_high)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}
detailed_placement
check_placement -verbose

# New nets join the supplies by the rules that the grid stage stored.
global_connect

write_db $::env(OUTPUT)
