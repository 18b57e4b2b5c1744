# Pin placement

# List the port names that match some patterns
proc port_names {args} {
  set names {}
  foreach pattern $args {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

set middle_y [expr {($core_ly + $core_uy) / 2}]
set control_mid [expr {$control_x + $control_width / 2}]
set control_end [expr {$control_x + $control_width}]

# Ingress on the west edge, instance 0 north of instance 1
set_io_pin_constraint -pin_names [port_names ig0_*] -region left:$middle_y-$core_uy
set_io_pin_constraint -pin_names [port_names ig1_*] -region left:$core_ly-$middle_y

# Egress on the east edge
set_io_pin_constraint -pin_names [port_names eg_*] -region right:$core_ly-$core_uy

# Register port on the north edge, over the control column
set_io_pin_constraint -pin_names [port_names reg_*] -region top:[expr {$control_x + 1}]-[expr {$control_end - 1}]

# Clocks and resets at the middle of the south edge, above the clock root
set_io_pin_constraint -pin_names [port_names clk_* rst_*] \
  -region bottom:[expr {$control_mid - 3}]-[expr {$control_mid + 3}]

# Scan on the south edge, on both sides of the clocks
set_io_pin_constraint -pin_names [port_names scan_in*] -region bottom:[expr {$control_x + 1}]-[expr {$control_mid - 4}]
set_io_pin_constraint -pin_names [port_names scan_out* scan_en scan_mode] \
  -region bottom:[expr {$control_mid + 4}]-[expr {$control_end - 1}]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
