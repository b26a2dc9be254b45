# ============================================================================
# view_slew.tcl            Slew limit on a partition view's core inputs
# ============================================================================

# The view's setup arcs are scalars, written at the slew that the view's SDC
# gives each input. The top must then bring no slower slew to those pins, so
# each listed input pin gets that slew as its max_transition, which the top's
# repair and sign-off both read. Usage: tclsh view_slew.tcl LIB SLEW_PS PORT...

lassign $argv path limit
set ports [lrange $argv 2 end]
set file [open $path]
set lines [split [read $file] "\n"]
close $file

set kept {}
set name ""
set limited 0
set found {}
foreach line $lines {
  lappend kept $line
  if { [regexp {^\s*pin\("([^"]+)"\)\s*\{\s*$} $line -> name] } {
    continue
  }
  if { $name ne "" && [regexp {^(\s*)direction : input;\s*$} $line -> indent] } {
    set port [regsub {\[[0-9]+\]$} $name ""]
    if { $port in $ports } {
      lappend kept "${indent}max_transition : $limit;"
      incr limited
      dict set found $port 1
    }
  }
  set name ""
}

foreach port $ports {
  if { ![dict exists $found $port] } {
    puts stderr "$path: no input pin of $port found"
    exit 1
  }
}
set file [open $path w]
puts -nonewline $file [join $kept "\n"]
close $file
puts "$path: max_transition $limit ps on $limited input pins"
