# ============================================================================
# scan_swap.tcl            Every DFFHQN replaced by the SDFH of its drive
# ============================================================================

# OpenROAD's scan_replace crashes on this kit, so the swap is done in odb.
# SDFH has the same D, CLK and QN pins plus SE and SI. SE goes to the scan
# enable port. SI is tied to the flop's own QN until the chains are stitched
# after global placement, which keeps every SI pin driven meanwhile.

set db     [ord::get_db]
set block  [ord::get_db_block]
set enable [$block findBTerm $::env(SCAN_ENABLE_PORT)]
if {$enable eq "NULL" || [$enable getNet] eq "NULL"} {
  utl::error FLW 920 "Scan enable port $::env(SCAN_ENABLE_PORT) is missing or unconnected"
}
set enable_net [$enable getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_\w+)$} $master_name -> drive suffix]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_$suffix]
  if {$scan_master eq "NULL"} {
    utl::error FLW 921 "No scan flop for $master_name"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    utl::error FLW 922 "Flop $name has no QN net"
  }

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable_net
  [$scan findITerm SI] connect [dict get $nets QN]
  incr swapped
}

# ---------------------------------------------------------------- leftovers
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  # SRAMs and hardened partitions are sequential blocks with no scan flop
  # of their own, so only standard cells are checked.
  if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] \
        && ![string match ICG* [$master getName]]} {
    lappend plain "[$inst getName] ([$master getName])"
  }
}
if {[llength $plain]} {
  utl::error FLW 923 "Registers without a scan flop: [join [lrange $plain 0 9] {, }]"
}
utl::info FLW 924 "$swapped flops swapped for scan flops"

# ---------------------------------------------------------------- constraints
# The constraints read with the netlist lost every pin of a destroyed flop,
# leaving exceptions with an empty end. They are cleared and read again
# against the scan flops, which kept the flops' names.
sta::clear_sta
read_sdc $::env(FLOW_SDC_FILE)
