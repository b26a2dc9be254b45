# ============================================================================
# power.tcl                Typical power of one level with simulated activity
# ============================================================================

suppress_message STA 1212

# ---------------------------------------------------------------- libraries
source [file join [file dirname [info script]] .. corner_libs.tcl]
read_corner_libs

# ---------------------------------------------------------------- design
read_db $::env(POWER_ODB)
set block [ord::get_db_block]
read_sdc $::env(POWER_SDC)

# A database from the clock tree stage on holds the tree's buffers, and its
# clocks are propagated. Before that the clocks stay ideal.
set tree_buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    incr tree_buffers
  }
}
if {$tree_buffers > 0} {
  set_propagated_clock [all_clocks]
  puts "note: $tree_buffers clock tree buffers, clocks propagated"
} else {
  puts "note: no clock tree buffers, clocks ideal"
}

# ---------------------------------------------------------------- parasitics
# Clock wires on M5, as the flow's placement and tree steps assume them.
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  puts "note: parasitics from $::env(POWER_SPEF)"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "note: parasitics estimated from placement"
}

# ---------------------------------------------------------------- activity
source $::env(POWER_ACTIVITY)

# ---------------------------------------------------------------- report
report_power

set table [open $::env(POWER_OUT)/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set rows 0
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set cell [get_property $inst ref_name]
  puts $table [join [list $name $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
  incr rows
}
close $table
puts "note: $rows instances written"
