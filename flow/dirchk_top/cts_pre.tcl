# ============================================================================
# cts_pre.tcl              Clock tree set-up of the top level
# ============================================================================

source [file join [file dirname [info script]] .. common pre_cts.tcl]

# ---------------------------------------------------------------- SRAM clock gates
# The tree builder would put the SRAMs on the macro tree with the partitions
# and clock them well ahead of their bank registers. Each SRAM's own clock
# gate leaves the net here, and cts_post.tcl hangs it on the register tree.
set ::sram_masters {fakeram_256x128 fakeram7_128x64 fakeram_256x64}
set ::sram_clock_nets [dict create]
set ::sram_clock_gates [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] ni $::sram_masters } {
    continue
  }
  set gated [[$inst findITerm clk] getNet]
  set gate ""
  if { $gated != "NULL" } {
    foreach iterm [$gated getITerms] {
      if { [$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
        set gate [$iterm getInst]
      }
    }
  }
  if { $gate == "" } {
    utl::error FLW 910 "SRAM [$inst getName] is not clocked by a clock gate of its own."
  }
  set iterm [$gate findITerm CLK]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    utl::error FLW 912 "The clock gate [$gate getName] of SRAM [$inst getName] has no clock net."
  }
  dict set ::sram_clock_nets [$inst getName] [$net getName]
  dict set ::sram_clock_gates [$inst getName] [$gate getName]
  $iterm disconnect
}
utl::info FLW 911 "Took [dict size $::sram_clock_gates] SRAM clock gates off the tree."

# ---------------------------------------------------------------- partition clock pins
# The partitions stay on the net. Their views carry the insertion of their
# own trees as clock tree paths, and the tree builder taps them that much
# earlier than the registers.
