# Liberty timing model of the loaded block with OCV on its check arcs

# write_timing_model sets the SDC's derates aside, so the OCV goes in as
# annotated delays instead: every cell and wire arc of the block takes its
# early delay times the early factor and its late delay times the late
# factor. The check arcs of a model written then hold late data against
# early clock for setup and the reverse for hold, as the flat analysis does.
# Its delay arcs would carry the late factor on both sides, so they are taken
# from a model written before the annotation, and the reader's own derates
# scale them as they scale any cell's delays.
proc write_ocv_timing_model {library cell file early late} {
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set nominal $file.nominal
  set derated $file.derated
  write_timing_model -library_name $library -cell_name $cell $nominal
  annotate_derated_delays $early $late
  write_timing_model -library_name $library -cell_name $cell $derated

  # check arcs of the derated model, everything else of the nominal one
  set nominal_lines [liberty_lines $nominal]
  set derated_lines [liberty_lines $derated]
  if {[llength $nominal_lines] != [llength $derated_lines]} {
    error "$nominal and $derated differ in length"
  }
  set depth 0
  set timing_depth -1
  set check 0
  set checks 0
  set changed 0
  set lines {}
  foreach plain $nominal_lines with_ocv $derated_lines {
    if {[regsub -all {[-+0-9.eE]+} $plain #] ne [regsub -all {[-+0-9.eE]+} $with_ocv #]} {
      error "$nominal and $derated differ in more than values: '$plain', '$with_ocv'"
    }
    if {[regexp {^\s*timing\s*\(\s*\)\s*\{} $plain]} {
      set timing_depth $depth
      set check 0
    }
    if {[regexp {^\s*timing_type\s*:\s*(setup|hold|recovery|removal)_} $plain]} {
      set check 1
      incr checks
    }
    if {$check && $with_ocv ne $plain} { incr changed }
    lappend lines [expr {$check ? $with_ocv : $plain}]
    incr depth [regexp -all {\{} $plain]
    incr depth -[regexp -all {\}} $plain]
    if {$depth <= $timing_depth} {
      set timing_depth -1
      set check 0
    }
  }
  if {!$checks || !$changed} {
    error "$derated: $checks check arcs, $changed values changed by the OCV"
  }
  set handle [open $file w]
  puts -nonewline $handle [join $lines \n]
  close $handle
  file delete $nominal $derated
  puts "$file: $checks check arcs, $changed values with OCV ($early early, $late late)"
}

# The roles that set_timing_derate scales with -cell_delay and -net_delay.
# Timing checks keep their Liberty values.
proc annotate_derated_delays {early late} {
  set delay_roles {wire combinational {tristate enable} {tristate disable} {Reg Clk to Q}
    {Reg Set/Clr} {Latch En to Q} {Latch D to Q}}
  set scene [sta::cmd_scene]
  sta::find_delays
  set delays {}
  set vertices [sta::vertex_iterator]
  while {[$vertices has_next]} {
    set edges [[$vertices next] out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] ni $delay_roles} continue
      foreach arc [$edge timing_arcs] {
        lappend delays $edge $arc [$edge arc_delay $arc $scene min] [$edge arc_delay $arc $scene max]
      }
    }
    $edges finish
  }
  $vertices finish
  foreach {edge arc minimum maximum} $delays {
    sta::set_arc_delay $edge $arc $scene min [expr {$minimum * $early}]
    sta::set_arc_delay $edge $arc $scene max [expr {$maximum * $late}]
  }
  puts "[expr {[llength $delays] / 4}] delay arcs annotated with OCV"
}

proc liberty_lines {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return [split $text \n]
}
