# Pin sides
# Each interface on the edge that faces its partner, on M4 at the west and east
# edges and on M5 at the north and south edges. Pins keep seven tracks (0.34 um)
# apart, so that the 648 west pins spread over most of the edge. Packed into a
# third of it (P10a), the input registers behind them made the hottest window of
# the die.
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}
set_io_pin_constraint -region left:* -pin_names [port_names {clk rst_n vec_* rdb_*}]
set_io_pin_constraint -region right:* -pin_names [port_names {map_* mdl_*}]
set_io_pin_constraint -region top:* -pin_names [port_names {ring_*}]
set_io_pin_constraint -region bottom:* -pin_names [port_names {scan_* test_mode bist_*}]
