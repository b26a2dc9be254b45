# ============================================================================
# cts_pre.tcl              Clock tree set-up of the top level
# ============================================================================

source [file join [file dirname [info script]] .. common pre_cts.tcl]

# ---------------------------------------------------------------- SRAM clock pins
# The tree builder would put the SRAMs on the macro tree with the partitions
# and clock them well ahead of their bank registers. Their clock pins leave
# the net here, and cts_post.tcl hangs them on the register tree.
set ::sram_masters {fakeram_256x128 fakeram7_128x64 fakeram_256x64}
set ::sram_clock_nets [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] ni $::sram_masters } {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    utl::error FLW 910 "SRAM [$inst getName] has no clock net."
  }
  dict set ::sram_clock_nets [$inst getName] [$net getName]
  $iterm disconnect
}
utl::info FLW 911 "Took [dict size $::sram_clock_nets] SRAM clock pins off the tree."

# ---------------------------------------------------------------- partition clock pins
# The partitions stay on the net. Their views carry the insertion of their
# own trees as clock tree paths, and the tree builder taps them that much
# earlier than the registers.
