# ============================================================================
# pdn.tcl                  Block power grid, rails to strap pins
# ============================================================================

# ---------------------------------------------------------------- supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- grid
# The straps on the block's top layer are its supply pins. The parent level
# crosses them with its own straps one layer up and joins them by vias.
set strap_layer $::env(PDN_STRAP_LAYER)

define_pdn_grid -name block -voltage_domains CORE -pins $strap_layer

add_pdn_stripe -grid block -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block -layer $strap_layer -width $::env(PDN_STRAP_WIDTH) \
  -spacing $::env(PDN_STRAP_SPACING) -pitch $::env(PDN_STRAP_PITCH) \
  -offset $::env(PDN_STRAP_OFFSET)

add_pdn_connect -grid block -layers {M1 M2}
add_pdn_connect -grid block -layers [list M2 $strap_layer]
