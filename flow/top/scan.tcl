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

# New nets join the supplies by the rules that the grid stage stored.
global_connect

write_db $::env(OUTPUT)
