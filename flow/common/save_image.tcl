# ============================================================================
# save_image.tcl           Picture of a placed or routed database
# ============================================================================

read_db $::env(CHECK_ODB)
save_image -resolution 0.25 $::env(IMAGE_FILE)
