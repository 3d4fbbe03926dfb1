# PIN ORDER
# Each edge lists its ports in order of rising coordinate, south to north on
# the west and east edges and west to east on the south edge.
proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set ::pin_order(west) [concat evt_valid evt_ready [bus evt_data 64]]
set ::pin_order(east) [concat spk_valid spk_ready [bus spk_data 64]]

set scan_pins {}
for {set chain 0} {$chain < 9} {incr chain} {
  lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set ahb_data_pins {}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend ahb_data_pins "ahb_hwdata\[$bit\]" "ahb_hrdata\[$bit\]"
}
set ::pin_order(south) [concat \
  core_clk core_rst_n fab_clk fab_rst_n \
  scan_mode scan_en $scan_pins \
  ahb_hsel [bus ahb_htrans 2] ahb_hwrite [bus ahb_hsize 3] [bus ahb_hburst 3] [bus ahb_hprot 4] \
  ahb_hready ahb_hreadyout ahb_hresp [bus ahb_haddr 12] $ahb_data_pins]
