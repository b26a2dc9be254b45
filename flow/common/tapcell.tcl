# ============================================================================
# tapcell.tcl              Well taps and end caps
# ============================================================================

# tapcell puts a tap every 2 x TAP_DISTANCE along each row and staggers the
# next row by TAP_DISTANCE, and end caps are taps too. A cell is then within
# TAP_DISTANCE of a tap in its own row and half that along a shared well.
tapcell \
  -distance        $::env(TAP_DISTANCE) \
  -tapcell_master  $::env(TAP_CELL_NAME) \
  -endcap_master   $::env(TAP_CELL_NAME) \
  -halo_width_x    $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y    $::env(MACRO_ROWS_HALO_Y)
