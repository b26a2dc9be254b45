# ============================================================================
# drop_tree_paths.tcl      Clock tree arcs removed from a partition view
# ============================================================================

# Before the partition has a clock tree, its clock nets are unbuffered and
# write_timing_model reports their delay (0.6 to 2.7 ns at SS) as clock
# insertion. The top times ideal clocks at that stage and would subtract this
# delay from every required time at the partition pins, so views of a placed
# partition lose their min_clock_tree_path and max_clock_tree_path groups.

set path [lindex $argv 0]
set file [open $path]
set lines [split [read $file] "\n"]
close $file

set kept {}
set group {}
set depth 0
set dropped 0
foreach line $lines {
  if { $depth == 0 && [regexp {^\s*timing\s*\(\s*\)\s*\{\s*$} $line] } {
    set group [list $line]
    set depth 1
    continue
  }
  if { $depth > 0 } {
    lappend group $line
    incr depth [expr { [regexp -all {\{} $line] - [regexp -all {\}} $line] }]
    if { $depth == 0 } {
      if { [regexp {timing_type\s*:\s*(min|max)_clock_tree_path} [join $group "\n"]] } {
        incr dropped
      } else {
        lappend kept {*}$group
      }
    }
    continue
  }
  lappend kept $line
}

set file [open $path w]
puts -nonewline $file [join $kept "\n"]
close $file
puts "$path: dropped $dropped clock tree arcs"
