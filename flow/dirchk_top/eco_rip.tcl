# ============================================================================
# eco_rip.tcl              Nets that a top ECO route rips up before it routes
# ============================================================================

# Sourced by eco.tcl and eco_touch.tcl after eco_route.tcl. Called between
# global_route -start_incremental and -end_incremental; returns the number
# of wires destroyed.
#
# ECO_RIP_PINS_FILE lists pins, one "instance/pin" a line. A "*" in a line
# stands for any run of characters within one name, and is the only
# wildcard: "u_port0/cnt_data[*]" names every bit of that bus, and brackets
# are literal. Names are compared without the backslashes that escape
# brackets in the database, as the router's messages print them. A line that names no pin of the database is an error, as is a
# pin without a net. Without the variable the list is empty.
#
# ECO_RIP_ALL = 1 destroys the wire of every net that is not a supply net,
# and the detailed router then routes the whole top from its guides. The
# top's route attempts (eco_retry.sh) set it for the attempt after one that
# stopped with DRT-1231 (a pin without an access point).
proc eco_rip_top_pins { tag } {
  set block [ord::get_db_block]
  if { [env_var_exists_and_non_empty ECO_RIP_ALL] && $::env(ECO_RIP_ALL) == 1 } {
    set ripped 0
    foreach net [$block getNets] {
      if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
        continue
      }
      set wire [$net getWire]
      if { $wire ne "NULL" } {
        odb::dbWire_destroy $wire
        incr ripped
      }
    }
    utl::info FLW 1015 "$tag: every wire destroyed ($ripped nets); the whole top is routed again."
    return $ripped
  }
  if { ![env_var_exists_and_non_empty ECO_RIP_PINS_FILE] } {
    return 0
  }
  set file [open $::env(ECO_RIP_PINS_FILE) r]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  set nets [dict create]
  foreach line $lines {
    set line [string trim $line]
    if { $line eq "" } {
      continue
    }
    set cut [string last "/" $line]
    if { $cut < 1 } {
      utl::error FLW 1016 "$tag: listed pin $line names no instance."
    }
    set inst_re "^[eco_rip_pattern [string range $line 0 [expr { $cut - 1 }]]]\$"
    set pin_re "^[eco_rip_pattern [string range $line [expr { $cut + 1 }] end]]\$"
    set found 0
    foreach inst [$block getInsts] {
      if { ![regexp $inst_re [string map {\\ ""} [$inst getName]]] } {
        continue
      }
      foreach iterm [$inst getITerms] {
        if { ![regexp $pin_re [string map {\\ ""} [[$iterm getMTerm] getName]]] } {
          continue
        }
        set net [$iterm getNet]
        if { $net eq "NULL" } {
          utl::error FLW 1014 "$tag: listed pin [$inst getName]/[[$iterm getMTerm] getName] has no net."
        }
        dict set nets [$net getName] $net
        incr found
      }
    }
    if { $found == 0 } {
      utl::error FLW 1012 "$tag: listed pin $line is not in the database."
    }
    utl::info FLW 1013 "$tag: the nets of $found pins named by $line are routed again."
  }
  set ripped 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
      incr ripped
    }
  }
  return $ripped
}

# A regular expression for one name of a listed line: every character
# literal except "*", which matches any run of characters.
proc eco_rip_pattern { text } {
  set parts {}
  foreach part [split $text "*"] {
    lappend parts [regsub -all {[][\\^$.|?*+(){}]} $part {\\&}]
  }
  return [join $parts ".*"]
}
