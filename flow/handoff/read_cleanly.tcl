# Run an STA command and fail on any warning it gives, such as a net of the
# SPEF that the netlist lacks or a name in the SDC that matches nothing.
proc read_cleanly {args} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $args} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} { error "$args: $message" }
  set warnings [regexp -all -inline -line {^\[WARNING .*$} $text]
  if {[llength $warnings]} { error "$args:\n[join [lrange $warnings 0 9] \n]" }
}
