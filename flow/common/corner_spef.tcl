# Corner copies of an extracted SPEF
# Sign-off times the slow corner with the extracted capacitance times 1.12
# and the fast corner with it times 0.88, by the C_UNIT of its SPEF files.
# The ECO rounds read the same, since on nominal wires run T8's flow showed
# +0.149 ns where sign-off found -0.326 ns.
set corner_capacitance_scale {slow 1.12 fast 0.88}

proc write_corner_spefs {spef} {
  global corner_capacitance_scale
  set copies {}
  foreach {corner scale} $corner_capacitance_scale {
    set copy [file rootname $spef]_$corner.spef
    set in [open $spef r]
    set out [open $copy w]
    set found 0
    while {[gets $in line] >= 0} {
      if {[regexp {^\*C_UNIT\s+1\s+PF} $line]} {
        puts $out "*C_UNIT $scale PF"
        set found 1
        break
      }
      puts $out $line
    }
    fcopy $in $out
    close $in
    close $out
    if {!$found} {
      error "$spef: no *C_UNIT 1 PF line to scale"
    }
    dict set copies $corner $copy
  }
  return $copies
}
