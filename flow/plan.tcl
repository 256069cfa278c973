# MACROS
# Rows from west to east, each macro with its orientation, as doc/plan.rst
# places them. Every read port (port 1) faces the center strip.
set ::plan_north_row {
  u_sbuf_l1.u_macro MX
  u_sbuf_l5.u_macro MX
  u_code0.u_macro   MX
  u_code1.u_macro   MX
}
set ::plan_south_row {
  u_imem.u_macro    MY
  u_dmem.u_macro    R0
  u_csum_l1.u_macro R0
  u_csum_l5.u_macro R0
}

# Face of each macro that the named pins must end up on.
set ::plan_pin_faces {
  u_sbuf_l1.u_macro {dout1 south din0 north}
  u_sbuf_l5.u_macro {dout1 south din0 north}
  u_code0.u_macro   {dout1 south din0 north}
  u_code1.u_macro   {dout1 south din0 north}
  u_imem.u_macro    {dout1 north din0 south}
  u_dmem.u_macro    {dout1 north din0 south}
  u_csum_l1.u_macro {dout1 north din0 south}
  u_csum_l5.u_macro {dout1 north din0 south}
}

# Every face with pins keeps a routing channel of this width, covered by a
# soft placement blockage, and no cell sits within the keep-out of a macro.
set ::plan_channel 60.0
set ::plan_keepout 5.0

# Free zones west of each row: smp_capture in the northwest, clk_rst_ctrl,
# host_port and the test logic in the southwest. Each is followed by a
# channel before the row's first macro.
set ::plan_north_zone 150.0
set ::plan_south_zone 600.0

# SRAM top edges sit 0.8 um above a multiple of 6.9 um, where such rows
# routed without overflow, so each macro moves by less than 6.9 um from its
# planned place.
set ::plan_macro_top_step 6.9
set ::plan_macro_top_offset 0.8

# PINS
# Each group lies on one edge, in order, from a start in die coordinates
# (um) along that edge, at a fixed pitch, as doc/integration.rst lists them.
# A negative start counts back from the far end of the edge, so the sample
# pins stay beside the north row when the die grows.
set ::plan_pin_groups {
  control west 30.0 20.0 {
    core_clk core_rst_n smp_rst_n host_rst_n
    core_stop_req core_stop_ack smp_stop_req smp_stop_ack
  }
  test west 210.0 10.0 {
    test_mode scan_en
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
  }
  samples west -460.0 40.0 {
    smp_data[0] smp_data[1] smp_data[2] smp_data[3]
    smp_clk smp_valid
    smp_data[4] smp_data[5] smp_data[6] smp_data[7]
  }
  host south 62.5 7.5 {
    host_rx_valid host_rx_ready
    host_rx_data[0] host_rx_data[1] host_rx_data[2] host_rx_data[3]
    host_rx_data[4] host_rx_data[5] host_rx_data[6] host_rx_data[7]
    host_rx_data[8] host_rx_data[9] host_rx_data[10] host_rx_data[11]
    host_rx_data[12] host_rx_data[13] host_rx_data[14] host_rx_data[15]
    host_rx_data[16] host_rx_data[17] host_rx_data[18] host_rx_data[19]
    host_rx_data[20] host_rx_data[21] host_rx_data[22] host_rx_data[23]
    host_rx_data[24] host_rx_data[25] host_rx_data[26] host_rx_data[27]
    host_rx_data[28] host_rx_data[29] host_rx_data[30] host_rx_data[31]
    host_clk
    host_tx_valid host_tx_ready
    host_tx_data[0] host_tx_data[1] host_tx_data[2] host_tx_data[3]
    host_tx_data[4] host_tx_data[5] host_tx_data[6] host_tx_data[7]
    host_tx_data[8] host_tx_data[9] host_tx_data[10] host_tx_data[11]
    host_tx_data[12] host_tx_data[13] host_tx_data[14] host_tx_data[15]
    host_tx_data[16] host_tx_data[17] host_tx_data[18] host_tx_data[19]
    host_tx_data[20] host_tx_data[21] host_tx_data[22] host_tx_data[23]
    host_tx_data[24] host_tx_data[25] host_tx_data[26] host_tx_data[27]
    host_tx_data[28] host_tx_data[29] host_tx_data[30] host_tx_data[31]
  }
  scan_clock south 1383.0 0.0 {
    scan_clk
  }
}

# Span of each group along its edge in die coordinates (um), counted as the
# starts are, which the check holds the placed pins to.
set ::plan_pin_spans {
  control    {20.0 200.0}
  test       {200.0 400.0}
  samples    {-510.0 -60.0}
  host       {60.0 580.0}
  scan_clock {1373.0 1393.0}
}
set ::plan_pin_layers {west met3 east met3 south met2 north met2}

# ROW EDGES
# Top edge of the north row and bottom edge of the south row for a macro of
# the given height, in um, snapped to the step above.
proc plan_north_top {core_top} {
  set limit [expr {$core_top - $::plan_channel - $::plan_macro_top_offset}]
  return [expr {floor($limit / $::plan_macro_top_step) * $::plan_macro_top_step + $::plan_macro_top_offset}]
}

proc plan_south_bottom {core_bottom height} {
  set limit [expr {$core_bottom + $::plan_channel + $height - $::plan_macro_top_offset}]
  set top [expr {ceil($limit / $::plan_macro_top_step) * $::plan_macro_top_step + $::plan_macro_top_offset}]
  return [expr {$top - $height}]
}

# Position along an edge of the die, with negative values counted back from
# its far end.
proc plan_along {edge length position} {
  return [expr {$position < 0 ? $length + $position : $position}]
}
