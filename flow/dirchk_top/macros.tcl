# ============================================================================
# macros.tcl               Partition and SRAM placement of the top level
# ============================================================================

source [file join [file dirname [info script]] regions.tcl]

set regions [top_regions]
set halo [dict get $::top_margin halo]
set block [ord::get_db_block]
set placed [dict create port 0 dir 0 pend 0 log 0]

proc top_place_macro { inst location orient halo } {
  place_macro -macro_name [$inst getName] -location $location -orientation $orient
  $inst setPlacementStatus FIRM
  if { $halo > 0 } {
    set dbu [ord::microns_to_dbu $halo]
    odb::dbBox_create $inst $dbu $dbu $dbu $dbu
  }
}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]

  # Partitions, all R0 with link pins west
  if { $master == "dirchk_port" && [regexp {^u_port(\d)$} $name -> n] } {
    top_place_macro $inst [dict get $regions port $n] R0 0
    dict incr placed port
    continue
  }

  # Directory SRAMs: s0 in column A mirrored to face east, s1 in column B
  if { $master == "fakeram_256x128" && [regexp {u_dir_b(\d)_s(\d)} $name -> bank side] } {
    set orient [expr { $side == 0 ? "MY" : "R0" }]
    top_place_macro $inst [dict get $regions dir $bank $side] $orient $halo
    dict incr placed dir
    continue
  }

  # Pending-E SRAMs above their directory SRAM in column A
  if { $master == "fakeram7_128x64" && [regexp {u_pend_b(\d)} $name -> bank] } {
    top_place_macro $inst [dict get $regions pend $bank] MY $halo
    dict incr placed pend
    continue
  }

  # Log at the north end of column B
  if { $master == "fakeram_256x64" && [regexp {u_log\M} $name] } {
    top_place_macro $inst [dict get $regions log] R0 $halo
    dict incr placed log
    continue
  }

  if { [$inst isBlock] } {
    utl::error FLW 903 "Macro $name ($master) has no place in the floorplan."
  }
}

# Every macro of the floorplan found
foreach {kind expected} {port 8 dir 8 pend 4 log 1} {
  if { [dict get $placed $kind] != $expected } {
    utl::error FLW 904 "Found [dict get $placed $kind] $kind macros, expected $expected."
  }
}
utl::info FLW 905 "Placed [join [dict values $placed] +] macros by the floorplan."
