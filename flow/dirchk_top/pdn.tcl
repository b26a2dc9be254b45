# ============================================================================
# pdn.tcl                  Power grid of the top level
# ============================================================================

# ---------------------------------------------------------------- supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- core grid
# M1 and M2 rails follow the rows. M5 straps feed the rails, M6 straps cross
# the whole block over the partitions and SRAMs, and the M7 straps are the
# block's supply pins.
#
# The rows in the 4.32 um channels between partitions get M5 straps only
# inside the channel, so their M5 pieces reach the grid only through an M6
# pair in the same channel. At a 5.4 um pitch two channels had no M6 strap
# at all and the others one at an edge, and in run top-routed-5 a repeater
# in a channel saw 2.86 % of static drop, against 0.73 % in the spine of
# run top-routed-3. The M6 pitch is therefore a tenth of the partition
# pitch, with a VDD and VSS pair in the middle of every channel.
source [file join [file dirname [info script]] regions.tcl]
set pdn_regions [top_regions]
set m6_width 0.288
set m6_spacing 0.096
set port_pitch [expr { [lindex [dict get $pdn_regions port 0] 1] - [lindex [dict get $pdn_regions port 1] 1] }]
set m6_pitch [expr { $port_pitch / 10.0 }]
set port_h [lindex [top_master_size dirchk_port] 1]
set channel_mid [expr { [lindex [dict get $pdn_regions port 1] 1] + $port_h \
                        + [dict get $::top_margin port_channel] / 2.0 }]
set core_y0 [lindex [dict get $pdn_regions core] 1]
set pair_h [expr { 2 * $m6_width + $m6_spacing }]
set m6_offset [expr { fmod($channel_mid - $core_y0 - $pair_h / 2.0, $m6_pitch) }]
set m6_pitch [format %.3f $m6_pitch]
set m6_offset [format %.3f $m6_offset]
utl::info FLW 940 "M6 straps: pitch $m6_pitch um, offset $m6_offset um, a pair centred in each partition channel"

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 arrays put cuts 34 nm apart, below the 45 nm spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# ---------------------------------------------------------------- SRAMs
# The SRAMs block M1 to M4 and bring VDD and VSS out as M4 bars across their
# width, so M5 straps over each SRAM join the bars to the M6 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeram7_128x64 fakeram_256x64} -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# ---------------------------------------------------------------- partitions
# Each partition brings its supply out as M5 straps, which the M6 straps of
# the core grid cross.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells {dirchk_port}
add_pdn_connect -grid partition -layers {M5 M6}
