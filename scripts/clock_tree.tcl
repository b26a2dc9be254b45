# ============================================================================
# clock_tree.tcl           Insertion delay and skew of one level's trees
# ============================================================================

source [file join [file dirname [info script]] clock_sinks.tcl]
suppress_message STA 1212

# ---------------------------------------------------------------- libraries
source [file join [file dirname [info script]] corner_libs.tcl]
set corner $::env(CHECK_CORNER)
read_corner_libs

# ---------------------------------------------------------------- design
read_db $::env(CHECK_ODB)
set block  [ord::get_db_block]
set design [$block getName]
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

set tree_buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    incr tree_buffers
  }
}

# ---------------------------------------------------------------- parasitics
# Without a SPEF the wires are estimated from the route guides that a
# globally routed database holds, or else from placement with clock wires on
# M5, as the tree builder assumed them.
set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} {
    set guided 1
    break
  }
}
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  if {![file readable $::env(CHECK_SPEF)]} {
    puts "note: $::env(CHECK_SPEF) cannot be read"
    puts "CHECK clock_parasitics - readable FAIL"
    exit 1
  }
  read_spef $::env(CHECK_SPEF)
  puts "note: parasitics from $::env(CHECK_SPEF)"
} elseif {$guided} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -global_routing
  puts "note: parasitics estimated from the route guides"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "note: parasitics estimated from placement"
}

# ---------------------------------------------------------------- measure
lassign [clock_sinks] sinks skipped
if {[llength $skipped]} {
  puts "note: [llength $skipped] clock pins with no single clock left out: [lrange $skipped 0 3]"
}
if {!$tree_buffers} {
  puts "note: $design has no clock tree buffers, so no tree can be judged"
}

proc spread {clock kinds} {
  if {![dict exists $::sinks $clock]} {
    return {}
  }
  return [sink_spread $::sinks $clock $kinds]
}

set judged [expr {$tree_buffers > 0}]
set pass $judged
switch -- $design {
  dirchk_port {
    lassign [spread lnk_clk register] latest earliest count
    puts "note: lnk_clk reaches [expr {$count eq "" ? 0 : $count}] registers"
    set pass [expr {[report_figure clock_lnk_clk_insertion_${corner}_ps $latest <= 350 $judged] && $pass}]
    set skew [expr {$count ne "" ? $latest - $earliest : ""}]
    set pass [expr {[report_figure clock_lnk_clk_skew_${corner}_ps $skew <= 80 $judged] && $pass}]

    # core_clk insertion counts toward the top's 600 ps, which the flat run
    # judges. The top's tree is balanced for about 150 ps here.
    lassign [spread core_clk register] latest earliest count
    puts "note: core_clk reaches [expr {$count eq "" ? 0 : $count}] registers, planned insertion 150 ps"
    set pass [expr {[report_figure clock_core_clk_insertion_${corner}_ps $latest <= 600 $judged] && $pass}]
    set skew [expr {$count ne "" ? $latest - $earliest : ""}]
    set pass [expr {[report_figure clock_core_clk_skew_${corner}_ps $skew <= 80 $judged] && $pass}]
  }
  dirchk_top {
    # Partitions are abstracts here, so only the top's own registers and
    # SRAM pins are judged. The flat timing run covers the hierarchy.
    lassign [spread core_clk {register macro}] latest earliest count
    puts "note: core_clk reaches [expr {$count eq "" ? 0 : $count}] own registers and SRAM pins"
    set pass [expr {[report_figure clock_core_clk_own_insertion_${corner}_ps $latest <= 600 $judged] && $pass}]
    set skew [expr {$count ne "" ? $latest - $earliest : ""}]
    set pass [expr {[report_figure clock_core_clk_own_skew_${corner}_ps $skew <= 100 $judged] && $pass}]

    lassign [spread fab_clk register] latest earliest count
    puts "note: fab_clk reaches [expr {$count eq "" ? 0 : $count}] registers"
    set pass [expr {[report_figure clock_fab_clk_insertion_${corner}_ps $latest <= 600 $judged] && $pass}]

    lassign [crossing_skew $sinks core_clk fab_clk {register macro}] core_to_fab core_pairs
    lassign [crossing_skew $sinks fab_clk core_clk {register macro}] fab_to_core fab_pairs
    puts "note: [expr {$core_pairs + $fab_pairs}] register pairs cross between core_clk and fab_clk"
    set crossing [expr {$core_pairs + $fab_pairs ? max($core_to_fab, $fab_to_core) : ""}]
    set pass [expr {[report_figure clock_fab_core_crossing_${corner}_ps $crossing <= 30 $judged] && $pass}]

    # SRAM clock pins lead their bank's registers on purpose, to spare hold
    # buffers on the SRAM inputs.
    set leads [sram_leads $sinks]
    set low  [expr {[llength $leads] ? [tcl::mathfunc::min {*}$leads] : ""}]
    set high [expr {[llength $leads] ? [tcl::mathfunc::max {*}$leads] : ""}]
    set pass [expr {[report_figure clock_sram_lead_min_${corner}_ps $low >= 28 $judged] && $pass}]
    set pass [expr {[report_figure clock_sram_lead_max_${corner}_ps $high <= 60 $judged] && $pass}]

    foreach clock [lsort [dict keys $sinks]] {
      lassign [spread $clock partition] latest earliest count
      if {$count ne ""} {
        puts [format "note: %s reaches %d partition pins from %.1f to %.1f ps" $clock $count $earliest $latest]
      }
    }
  }
  default {
    puts "note: no clock limits for design $design"
    set pass 0
  }
}
exit [expr {$pass ? 0 : 1}]
