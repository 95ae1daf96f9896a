# Scan chain stitching by location, for both levels

# The clock port that reaches a register's clock pin, through clock gates
# and buffers.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# Registers in rows of bands, west to east in one band and back in the next,
# so that neighbours in a chain are neighbours on the die.
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc net_of_port {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The register's Q net, made if Q drives nothing yet.
proc output_net {block inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Drive a scan output port from the chain's last register. The RTL ties the
# port low, so it leaves the tie net, and a tie cell left with no load goes.
proc drive_scan_output {block name net} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    set loads 0
    set ties {}
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
      set inst [$iterm getInst]
      if {[string match sg13g2_tie* [[$inst getMaster] getName]]} { lappend ties $inst }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
      foreach inst $ties { odb::dbInst_destroy $inst }
      odb::dbNet_destroy $old
    } elseif {[$old getName] eq $name} {
      # Synthesis named the shared tie net after this port. Left so, the
      # written netlist would give the port two drivers.
      $old rename "scan_tie_[regsub -all {[^A-Za-z0-9]} $name _]"
    }
  }
  $bterm connect $net
}

# Stitch one clock domain's registers into the given chains, in order of
# location. A chain never ends on a synchronizer's first stage, whose output
# must feed only the second stage once the scan path is off.
proc stitch_domain {block insts chains scan_enable first_stage_pattern max_length band} {
  set ordered [serpentine $insts $band]
  set total [llength $ordered]
  set count [llength $chains]
  set length [expr {($total + $count - 1) / $count}]
  if {$length > $max_length} {
    error "$total registers need chains of $length, over $max_length"
  }
  set enable_net [net_of_port $block $scan_enable]
  set start 0
  foreach chain $chains {
    lassign $chain input output
    set members [lrange $ordered $start [expr {$start + $length - 1}]]
    incr start $length
    if {![llength $members]} { error "chain $input has no registers" }

    set last [llength $members]
    while {$last > 0 && [string match $first_stage_pattern [[lindex $members $last-1] getName]]} {
      incr last -1
    }
    if {$last == 0} { error "chain $input holds only synchronizer first stages" }
    if {$last < [llength $members]} {
      set tail [lindex $members $last-1]
      set members [linsert [lreplace $members $last-1 $last-1] end $tail]
    }

    set previous [net_of_port $block $input]
    foreach inst $members {
      [$inst findITerm SCD] connect $previous
      [$inst findITerm SCE] connect $enable_net
      set previous [output_net $block $inst]
    }
    drive_scan_output $block $output $previous
    puts "scan chain $input -> $output: [llength $members] registers"
  }
}
