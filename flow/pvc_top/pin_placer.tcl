# ports by the pin placer: read returns straight below their partition pins
foreach port [get_ports rd_*] {
  set name [get_full_name $port]
  place_pin -pin_name $name -layer M5 -location [list [dict get $below $name] 0] -force_to_die_boundary
}

# Fill ports just west of the north centre, record ports just east of it,
# queues, clock and reset between them. APB and test ports enter the west
# edge beside the strip.
set centre [expr {$die_width / 2}]
set_io_pin_constraint -pin_names [get_ports fill_*] \
  -region [format "top:%.3f-%.3f" [expr {$centre - 60}] [expr {$centre - 6}]]
set_io_pin_constraint -pin_names [get_ports {act_* rel_* clk rst_n}] \
  -region [format "top:%.3f-%.3f" [expr {$centre - 6}] [expr {$centre + 6}]]
set_io_pin_constraint -pin_names [get_ports rec_*] \
  -region [format "top:%.3f-%.3f" [expr {$centre + 6}] [expr {$centre + 60}]]
set west_ports [get_ports {pclk presetn apb_* scan_* test_mode}]
set_io_pin_constraint -pin_names $west_ports \
  -region [format "left:%.3f-%.3f" $strip_y [expr {$die_height - $core_margin}]]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks
