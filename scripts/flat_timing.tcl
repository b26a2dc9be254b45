# ============================================================================
# flat_timing.tcl          Top and partition netlists timed as one design
# ============================================================================

source [file join [file dirname [info script]] clock_sinks.tcl]

# Liberty's output-port timing groups and the link clocks' odd period only
# bring warnings.
suppress_msg 1212 1010

# ---------------------------------------------------------------- libraries
# One mode and one corner per session. The SRAMs have only a typical view,
# which every corner reads, and the SDC derates them.
set mode    $::env(FLAT_MODE)
set corner  $::env(FLAT_CORNER)
set kit_tag [dict get {ss SS tt TT ff FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
# The kit's clock gates (ICG*) give their falling output arc the condition
# (ENA) + (!ENA * SE), which OpenSTA also applies to the arc's rising edge:
# with SE held at 1 in shift mode the gate then passes no rising edge, and
# every register behind it is left unclocked and untimed. A copy of each
# SEQ Liberty in FLAT_WORK drops that condition; a copy that drops none
# fails the run.
set work $::env(FLAT_WORK)
file mkdir $work
foreach flavor {LVT RVT SLVT} {
  foreach name {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $name $flavor $kit_tag]
  }
  set seq asap7sc7p5t_SEQ_${flavor}_${kit_tag}_nldm_220123.lib
  set file [open $lib_dir/$seq]
  set text [read $file]
  close $file
  set mended [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} \
                $text {\1} text]
  if {!$mended} {
    puts "note: no clock-gate arc condition found in $seq"
    puts "CHECK flat_clock_gate_arcs 0 >0 FAIL"
    exit 1
  }
  set file [open $work/$seq w]
  puts -nonewline $file $text
  close $file
  puts "note: $seq read with $mended clock-gate arc conditions dropped"
  read_liberty $work/$seq
}
foreach sram {fakeram_256x128 fakeram7_128x64 fakeram_256x64} {
  read_liberty $lib_dir/$sram.lib
}

# ---------------------------------------------------------------- netlists
# Taps and fillers have no Liberty view and stay black boxes. Any other
# unknown cell fails the run.
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_PORT_NETLIST)
link_design dirchk_top

set unknown {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] in {"" NULL}
      && ![regexp {^(TAPCELL|FILLER|DECAP)} [get_property $cell ref_name]]} {
    lappend unknown [get_full_name $cell]
  }
}
if {[llength $unknown]} {
  puts "note: cells without a Liberty view: [lrange $unknown 0 4]"
  puts "CHECK flat_unknown_cells [llength $unknown] <=0 FAIL"
  exit 1
}

set partitions [get_cells u_port*]
set linked 0
foreach partition $partitions {
  if {[get_property $partition is_hierarchical]} {
    incr linked
  }
}
if {[llength $partitions] != 8 || $linked != 8} {
  puts "note: $linked of [llength $partitions] partition instances are linked to a netlist"
  puts "CHECK flat_partitions_linked $linked >=8 FAIL"
  exit 1
}

# ---------------------------------------------------------------- parasitics
set top_spef  [expr {[info exists ::env(FLAT_TOP_SPEF)] ? $::env(FLAT_TOP_SPEF) : ""}]
set port_spef [expr {[info exists ::env(FLAT_PORT_SPEF)] ? $::env(FLAT_PORT_SPEF) : ""}]
set judged [expr {$top_spef ne "" && $port_spef ne ""}]
foreach file [list $top_spef $port_spef] {
  if {$file ne "" && ![file readable $file]} {
    puts "note: $file cannot be read"
    puts "CHECK flat_parasitics - readable FAIL"
    exit 1
  }
}
if {$judged} {
  read_spef $top_spef
  foreach partition $partitions {
    read_spef -path [get_full_name $partition] $port_spef
  }
} else {
  puts "note: parasitics were not read, so every figure below is unjudged and fails"
}

# ---------------------------------------------------------------- constraints
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Inside a partition every path between its link clock and core_clk ends at
# a synchronizer or at a FIFO row read after its pointer is synchronized.
# The partition's constraints bound those paths without clock latency, so the
# bound is the same here as at the partition's own sign-off and the link
# clocks are taken as asynchronous.
if {$mode eq "func"} {
  foreach clock [get_clocks lnk_clk*] {
    set_clock_groups -asynchronous -group $clock
  }
}

# ---------------------------------------------------------------- unconstrained endpoints
# Every register input and every output port has a check in both modes, so
# an unconstrained endpoint is one that this session cannot time (with the
# kit's clock-gate views as they stand, 49,204 in shift mode on run
# release-3's layout). Output other than OpenSTA's count fails the run.
with_output_to_variable text { check_setup -unconstrained_endpoints }
set text [string trim $text]
if {$text eq ""} {
  set unconstrained 0
} elseif {![regexp {^Warning: There (?:are|is) ([0-9]+) unconstrained endpoints?\.$} $text -> unconstrained]} {
  puts "note: check_setup printed an unparsed line: [lindex [split $text \n] 0]"
  set unconstrained ""
}
set pass [expr {[report_figure flat_unconstrained_endpoints_${mode}_${corner} $unconstrained <= 0] && $judged}]

# ---------------------------------------------------------------- slack
foreach {side check} {max setup min hold} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  if {![string is double -strict $worst] || abs($worst) > 1e6} {
    puts "note: no constrained $check path"
    set worst ""
  }
  set pass [expr {[report_figure flat_${check}_wns_${mode}_${corner}_ps $worst >= 0 $judged] && $pass}]
  set pass [expr {[report_figure flat_${check}_tns_${mode}_${corner}_ps $total >= 0 $judged] && $pass}]
  # The worst endpoint is named, and a miss is printed in full with its
  # clock paths, so that its cause can be read from this log.
  if {$worst ne ""} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    if {[llength $ends]} {
      set end [lindex $ends 0]
      puts [format "note: worst %s endpoint %s (%s from %s)" $check \
              [get_full_name [get_property $end endpoint]] \
              [get_full_name [get_property $end endpoint_clock]] \
              [get_full_name [get_property $end startpoint]]]
    }
    if {$worst < 0} {
      report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 1
    }
  }
}

if {$mode ne "func"} {
  exit [expr {$pass ? 0 : 1}]
}

# ---------------------------------------------------------------- clock trees
lassign [clock_sinks] sinks skipped
if {[llength $skipped]} {
  puts "note: [llength $skipped] clock pins with no single clock left out: [lrange $skipped 0 3]"
}

proc spread_of {clock {prefix ""}} {
  if {![dict exists $::sinks $clock]} {
    return {}
  }
  set chosen [dict filter [dict get $::sinks $clock] key ${prefix}*]
  if {![dict size $chosen]} {
    return {}
  }
  return [sink_spread [dict create $clock $chosen] $clock {register macro}]
}

# core_clk across the hierarchy, from the top port to every sink
lassign [spread_of core_clk] latest earliest count latest_pin earliest_pin
puts "note: core_clk reaches $count sinks, latest $latest_pin, earliest $earliest_pin"
set pass [expr {[report_figure flat_clock_core_clk_insertion_${corner}_ps $latest <= 600 $judged] && $pass}]
set skew [expr {$count ne "" ? $latest - $earliest : ""}]
set pass [expr {[report_figure flat_clock_core_clk_skew_${corner}_ps $skew <= 100 $judged] && $pass}]

# each partition's own domains
set link_insertion ""
set link_skew ""
set core_skew ""
foreach partition $partitions {
  set name [get_full_name $partition]
  regexp {([0-9]+)$} $name -> index
  lassign [spread_of lnk_clk$index $name/] latest earliest count
  if {$count eq ""} {
    puts "note: lnk_clk$index reaches no register of $name"
    set link_insertion ""
    set link_skew ""
    break
  }
  set link_insertion [expr {max($latest, $link_insertion eq "" ? $latest : $link_insertion)}]
  set link_skew [expr {max($latest - $earliest, $link_skew eq "" ? 0 : $link_skew)}]
  lassign [spread_of core_clk $name/] latest earliest count
  if {$count ne ""} {
    set core_skew [expr {max($latest - $earliest, $core_skew eq "" ? 0 : $core_skew)}]
  }
}
set pass [expr {[report_figure flat_clock_lnk_clk_insertion_${corner}_ps $link_insertion <= 350 $judged] && $pass}]
set pass [expr {[report_figure flat_clock_lnk_clk_skew_${corner}_ps $link_skew <= 80 $judged] && $pass}]
set pass [expr {[report_figure flat_clock_partition_core_clk_skew_${corner}_ps $core_skew <= 80 $judged] && $pass}]

# fab_clk and its crossing with core_clk
lassign [spread_of fab_clk] latest earliest count
set pass [expr {[report_figure flat_clock_fab_clk_insertion_${corner}_ps $latest <= 600 $judged] && $pass}]
lassign [crossing_skew $sinks core_clk fab_clk {register macro}] core_to_fab core_pairs
lassign [crossing_skew $sinks fab_clk core_clk {register macro}] fab_to_core fab_pairs
puts "note: [expr {$core_pairs + $fab_pairs}] register pairs cross between core_clk and fab_clk"
set crossing [expr {$core_pairs + $fab_pairs ? max($core_to_fab, $fab_to_core) : ""}]
set pass [expr {[report_figure flat_clock_fab_core_crossing_${corner}_ps $crossing <= 30 $judged] && $pass}]

# SRAM clock pins ahead of their bank registers
set leads [sram_leads $sinks]
set low  [expr {[llength $leads] ? [tcl::mathfunc::min {*}$leads] : ""}]
set high [expr {[llength $leads] ? [tcl::mathfunc::max {*}$leads] : ""}]
set pass [expr {[report_figure flat_clock_sram_lead_min_${corner}_ps $low >= 28 $judged] && $pass}]
set pass [expr {[report_figure flat_clock_sram_lead_max_${corner}_ps $high <= 60 $judged] && $pass}]

exit [expr {$pass ? 0 : 1}]
