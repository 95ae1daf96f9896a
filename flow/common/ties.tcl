# Tie cells by location, for both levels

# Split each tie net into groups of at most max_fanout pins that lie near
# one another, each with a tie cell of its own at the group's centre. One
# tie cell for every pin would cost about 8% of the partition's area, since
# every storage flop without a reset has its reset pin tied.
proc split_tie_nets {max_fanout band} {
  set block [ord::get_db_block]
  set made 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_tie* [$master getName]]} continue
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set output $iterm }
    }
    if {$output eq "" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] <= $max_fanout || [llength [$net getBTerms]]} continue

    # loads in bands, west to east and back, then cut into groups
    set keyed {}
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      set row [expr {$y / $band}]
      lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $iterm $x $y]
    }
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    set output_name [[$output getMTerm] getName]
    for {set start 0} {$start < [llength $ordered]} {incr start $max_fanout} {
      set group [lrange $ordered $start [expr {$start + $max_fanout - 1}]]
      if {$start == 0} {
        set group_net $net
        set tie $inst
      } else {
        set name "[$inst getName]_split$made"
        set tie [odb::dbInst_create $block $master $name]
        set group_net [odb::dbNet_create $block "${name}_net"]
        [$tie findITerm $output_name] connect $group_net
        incr made
      }
      set sum_x 0
      set sum_y 0
      foreach item $group {
        lassign $item row key iterm x y
        if {$group_net ne $net} {
          $iterm disconnect
          $iterm connect $group_net
        }
        incr sum_x $x
        incr sum_y $y
      }
      set count [llength $group]
      $tie setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $tie setPlacementStatus PLACED
    }
  }
  puts "split_tie_nets: $made tie cells added"
}
