# Clock nets over the fanout limit, for the top's ECO
# The tree builder gave the root buffer of 14 gated subtrees (intake slots,
# output rows, pool groups) 16 loads in run T6, against the kit's limit of 8.
# The driver is copied onto its own input net and the loads are shared out
# in x order, so every sink keeps the same number of stages.
proc split_clock_fanout {block max_fanout} {
  set split {}
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        # Antenna diodes count toward no fanout limit.
        if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} continue
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $x $y $iterm]
      }
    }
    if {$driver eq "" || [llength $loads] <= $max_fanout} continue

    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    if {[llength $inputs] != 1} {
      error "[$net getName]: driver [$inst getName] is not a buffer"
    }
    set source [[lindex $inputs 0] getNet]
    set master [$inst getMaster]

    set ordered [lsort -real -index 0 $loads]
    set groups [expr {([llength $ordered] + $max_fanout - 1) / $max_fanout}]
    set size [expr {([llength $ordered] + $groups - 1) / $groups}]
    for {set group 1} {$group < $groups} {incr group} {
      set members [lrange $ordered [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set sum_x 0
      set sum_y 0
      foreach member $members {
        set sum_x [expr {$sum_x + [lindex $member 0]}]
        set sum_y [expr {$sum_y + [lindex $member 1]}]
      }
      incr count
      while {[$block findInst clock_split_$count] ne "NULL" || [$block findNet clock_split_${count}_net] ne "NULL"} {
        incr count
      }
      set copy [odb::dbInst_create $block $master clock_split_$count]
      $copy setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
      $copy setPlacementStatus PLACED
      [$copy findITerm [[[lindex $inputs 0] getMTerm] getName]] connect $source
      set output [odb::dbNet_create $block clock_split_${count}_net]
      $output setSigType CLOCK
      [$copy findITerm [[$driver getMTerm] getName]] connect $output
      foreach member $members {
        set iterm [lindex $member 2]
        $iterm disconnect
        $iterm connect $output
      }
    }
    lappend split [$net getName]
  }
  return $split
}
