# ============================================================================
# cell_kinds.tcl           Instances of a final database by kind
# ============================================================================

# Counts the instances of CHECK_ODB by the kind that their name or master
# tells: cells named by synthesis, the buffers and clock cells that each
# flow step or ECO script names by its own prefix, physical cells and
# macros. Prints one line a kind and a group, "KIND <group> <kind> <count>",
# then the placed cells (every instance but fill, tap, end-cap and macros),
# as the sign-off command counts them. An instance that no rule names ends
# the run with exit 1, so that a new prefix is never counted silently.
# A report, run by hand: openroad -exit scripts/cell_kinds.tcl

read_db $::env(CHECK_ODB)

# {group pattern}: the first whose pattern matches the name, in order; the
# flow's and the ECO's prefixes first, since a clock buffer of a gated tree
# carries the gate's hierarchical name after its own prefix.
set rules {
  hold         {^hold[0-9]+$}
  port         {^(input|output)[0-9]+$}
  repair       {^(place|wire|rebuffer|load_slew|max_length|clone|split|eco_slew)[0-9_]*}
  clock        {^(clkbuf|clkload|delaybuf|eco_clk_|sram_clk_|core_clk_delay|fab_clk_delay|scan_clk_delay)}
  scan         {^(scan_in_buffer|scan_out_buffer|eco_scan_delay)}
  synthesis    {^_[0-9]+_$}
  synthesis    {[$.\\\[]}
}

set counts {}
set unknown {}
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set type [$master getType]
  if {[$inst isBlock]} {
    dict incr counts "macro [$master getName]"
    continue
  }
  if {$type in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match PHY_EDGE* $name]} {
    dict incr counts "physical [string tolower $type]"
    continue
  }
  incr placed
  set found ""
  foreach {group pattern} $rules {
    if {[regexp $pattern $name match]} {
      set kind [expr {$group eq "synthesis" ? "logic" : [string trimright [regsub {[0-9]+$} $match ""] _]}]
      set found "$group $kind"
      break
    }
  }
  if {$found eq ""} {
    lappend unknown $name
    continue
  }
  dict incr counts $found
}
foreach key [lsort [dict keys $counts]] {
  puts "KIND $key [dict get $counts $key]"
}
puts "KIND placed cells $placed"
if {[llength $unknown]} {
  puts stderr "cell_kinds: [llength $unknown] instances of no kind, as [lrange $unknown 0 4]"
  exit 1
}
