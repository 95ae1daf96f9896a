# Recovery and removal of every asynchronously reset flop, one level and corner per session
source [file dirname [info script]]/../common/session.tcl
source [file dirname [info script]]/read_cleanly.tcl

set level $::env(LEVEL)
set corner $::env(CORNER)
set mode func
source [file dirname [info script]]/../[dict get {tpr_port port tpr_top top} $level]/settings.tcl

foreach file [list $::env(INPUT) $::env(SPEF) $::env(SDC)] {
  if {![file exists $file]} { error "missing $file" }
}

# database and parasitics, read as sign-off reads them
read_views $macros $corner
if {$level eq "tpr_top"} {
  read_lef $::env(PORT_VIEWS)/tpr_port.lef
  read_liberty $::env(PORT_VIEWS)/tpr_port_$corner.lib
}
read_db $::env(INPUT)
read_cleanly read_spef $::env(SPEF)
set ::clock_tree_built 1
read_constraints $::env(SDC) $mode
set_propagated_clock [all_clocks]

# Every flop of the kit has RESET_B. A flop without a reset has it tied high
# and no check, and any other RESET_B without a check fails the run.
set tie_cells [list [lindex $tie_high 0] [lindex $tie_low 0]]
proc tied {pin} {
  global tie_cells
  set net [$pin net]
  if {$net eq "NULL"} { return 0 }
  set tied 0
  set connected [$net connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_driver] && [[[$other instance] cell] name] in $tie_cells} { set tied 1 }
  }
  $connected finish
  return $tied
}

# The partitions' reset inputs are checks of their timing views at the top.
set reset_pins [get_pins -hierarchical */RESET_B]
set partitions [get_cells -quiet -filter "ref_name == tpr_port" *]
foreach partition $partitions {
  foreach name {core_rst_n rst_n} {
    lappend reset_pins [get_pins [get_full_name $partition]/$name]
  }
}
if {![llength $reset_pins]} { error "no RESET_B pin in $level" }

# The path's pins run from the endpoint back through the clock tree, so its
# source is the first register output on the way, or else the input port.
set registers {}
foreach register [all_registers -cells] {
  dict set registers [get_full_name $register] 1
}

proc source_name {path} {
  global registers
  set pins [$path pins]
  foreach pin $pins {
    if {![$pin is_driver] || [$pin is_top_level_port]} continue
    set instance [get_full_name [$pin instance]]
    if {[dict exists $registers $instance]} {
      regsub {\$_.*$} $instance {} name
      return $name
    }
  }
  return [get_full_name [lindex $pins end]]
}

proc target_name {pin} {
  set instance [$pin instance]
  if {[[$instance cell] name] eq "tpr_port"} { return [get_full_name $instance] }
  return flops
}

# worst path from each reset source to each reset pin
# A pin reached from several sources (the request synchronizer from rst_n,
# link_up and sleep) keeps a path for each.
set worst {}
foreach side {max min} {
  set ends [find_timing_paths -to $reset_pins -path_delay $side -group_path_count 100000000 \
    -endpoint_path_count 4 -unique_paths_to_endpoint]
  foreach end $ends {
    set pin [$end pin]
    set key [list [get_full_name $pin] [source_name [$end path]] $side]
    set slack [expr {[$end slack] * 1e9}]
    if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
      set target_clock [$end target_clk]
      set clock [expr {$target_clock eq "NULL" ? "none" : [get_name $target_clock]}]
      set check [expr {[$end is_path_delay] ? "max_delay" : [$end check_role]}]
      dict set worst $key [list $slack $clock $check [target_name $pin]]
    }
  }
}

# endpoints by source, target and clock
set rows {}
set timed {}
dict for {key value} $worst {
  lassign $key pin source side
  lassign $value slack clock check target
  dict set timed $pin 1
  set row [list $source $target $clock]
  if {![dict exists $rows $row]} {
    dict set rows $row {pins {} max {} min {} max_pin {} min_pin {} max_check {} min_check {}}
  }
  dict with rows $row {
    if {$pin ni $pins} { lappend pins $pin }
    set current [set $side]
    if {$current eq "" || $slack < $current} {
      set $side $slack
      set ${side}_pin $pin
      set ${side}_check $check
    }
  }
}

set tied_count 0
set untimed {}
foreach pin $reset_pins {
  set name [get_full_name $pin]
  if {[dict exists $timed $name]} continue
  if {[tied $pin]} {
    incr tied_count
  } else {
    lappend untimed $name
  }
}
if {[llength $untimed]} {
  error "[llength $untimed] reset pins in $level have no recovery check and no tie: [lrange $untimed 0 9]"
}

# A reset from a register must have both checks. An asynchronous input has
# its hold false path in the SDC, so its removal is not timed.
set handle [open $::env(OUTPUT) w]
puts $handle "level,corner,mode,source,target,clock,flops,recovery_ns,recovery_check,recovery_endpoint,removal_ns,removal_check,removal_endpoint"
foreach row [lsort -index 0 [dict keys $rows]] {
  lassign $row source target clock
  dict with rows $row {
    if {$max eq ""} { error "$source to $target on $clock has no recovery check" }
    if {$min eq "" && [get_ports -quiet $source] eq ""} {
      error "$source to $target on $clock has no removal check"
    }
    set removal ""
    if {$min ne ""} { set removal [format %.3f $min] }
    puts $handle [join [list $level $corner $mode $source $target $clock [llength $pins] \
      [format %.3f $max] $max_check $max_pin $removal $min_check $min_pin] ,]
  }
}
puts $handle "# end: reset pins [llength $reset_pins], timed [dict size $timed], tied $tied_count"
close $handle
puts "$level $corner: [dict size $rows] reset sources, [dict size $timed] timed pins, $tied_count tied"
