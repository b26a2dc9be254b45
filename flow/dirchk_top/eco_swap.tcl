# ============================================================================
# eco_swap.tcl             Threshold-voltage swaps on the routed top
# ============================================================================

# The last ECO of the top: cells of the touch-up stage's routed result change
# threshold-voltage flavor (_L, _R, _SL of one ASAP7 cell), as listed in
# ECO_SWAP_LIST. The kit's flavors of a cell differ only in their implant
# layers, so the placement, the pins and every route stay as they are, and
# the stage neither legalizes nor routes.
#
# Each line of the list: instance, its master now, its master after the swap,
# and after a '#' what the swap mends. A line that does not parse, an
# instance that is missing or listed twice, a master now that differs from
# the database's (a list written for another layout), a pair of masters that
# are not two flavors of one cell, an unknown master and an empty list each
# stop the stage with an error.
#
# Stage top-swap (flow/top.mk) runs it with ECO_ODB and ECO_SDC the touch-up
# stage's result; it writes ECO_RESULTS/5_route.odb and 5_route.sdc, the
# input of the finish stage. scripts/test_flow_scripts.py runs
# eco_swap_apply on a small database; it sets ::eco_swap_test, and the stage
# itself does not run then.

# {base flavor} of an ASAP7 standard cell master, or nothing.
proc eco_swap_flavor { master } {
  if { [regexp {^(.+)_ASAP7_75t_(L|R|SL)$} $master -> base flavor] } {
    return [list $base $flavor]
  }
  return {}
}

# Reads the list at PATH, checks every line against BLOCK, then swaps.
# Returns the number of cells swapped.
proc eco_swap_apply { block path } {
  set db [ord::get_db]
  if { ![file readable $path] } {
    utl::error FLW 1021 "swap: list $path cannot be read."
  }
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set swaps {}
  set seen [dict create]
  set number 0
  foreach line $lines {
    incr number
    set reason ""
    set hash [string first "#" $line]
    if { $hash >= 0 } {
      set reason [string trim [string range $line [expr { $hash + 1 }] end]]
      set line [string range $line 0 [expr { $hash - 1 }]]
    }
    set line [string trim $line]
    if { $line eq "" } {
      continue
    }
    if { [catch { llength $line } count] || $count != 3 } {
      utl::error FLW 1022 "swap: line $number of $path does not parse: $line"
    }
    lassign $line name now then
    set name [string map {\\ ""} $name]
    if { [dict exists $seen $name] } {
      utl::error FLW 1023 "swap: $name is listed twice (line $number)."
    }
    dict set seen $name 1
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      utl::error FLW 1024 "swap: instance $name (line $number) is not in the database."
    }
    set master [[$inst getMaster] getName]
    if { $master ne $now } {
      utl::error FLW 1025 "swap: $name is $master, line $number gives $now."
    }
    set from [eco_swap_flavor $now]
    set to [eco_swap_flavor $then]
    if { ![llength $from] || ![llength $to] || [lindex $from 0] ne [lindex $to 0]
         || [lindex $from 1] eq [lindex $to 1] } {
      utl::error FLW 1026 "swap: $now and $then (line $number) are not two flavors of one cell."
    }
    set target [$db findMaster $then]
    if { $target eq "NULL" } {
      utl::error FLW 1027 "swap: master $then (line $number) is not in the library."
    }
    if { [$target getWidth] != [[$inst getMaster] getWidth]
         || [$target getHeight] != [[$inst getMaster] getHeight] } {
      utl::error FLW 1027 "swap: $then and $now (line $number) differ in size."
    }
    lappend swaps [list $inst $name $now $then $reason]
  }
  if { ![llength $swaps] } {
    utl::error FLW 1028 "swap: $path lists no swap."
  }
  foreach swap $swaps {
    lassign $swap inst name now then reason
    if { ![$inst swapMaster [$db findMaster $then]] } {
      utl::error FLW 1029 "swap: $name could not take $then."
    }
    utl::info FLW 1030 "swap: $name $now -> $then ($reason)"
  }
  utl::info FLW 1031 "swap: [llength $swaps] cells swapped"
  return [llength $swaps]
}

if { ![info exists ::eco_swap_test] } {
  source $::env(SCRIPTS_DIR)/load.tcl
  log_cmd read_db $::env(ECO_ODB)
  eco_swap_apply [ord::get_db_block] $::env(ECO_SWAP_LIST)
  file mkdir $::env(ECO_RESULTS)
  write_db $::env(ECO_RESULTS)/5_route.odb
  file copy -force $::env(ECO_SDC) $::env(ECO_RESULTS)/5_route.sdc
}
