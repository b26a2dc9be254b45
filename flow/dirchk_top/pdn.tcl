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
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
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
