source [file join [file dirname [info script]] plan.tcl]

# Rows are cut back from each macro by the keep-out, so no cell abuts a
# macro's pins. Taps every 14 um keep each cell within the 15 um rule.
tapcell \
  -distance 14 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::plan_keepout \
  -halo_width_y $::plan_keepout

source [file join [file dirname [info script]] sram_buffers.tcl]
