# Placed partition with four faults, each against one rule of the floorplan check
# expect: read_pins pin_side keep_outs scan_chain

# receive SRAM turned like a replay SRAM, read pins south
set receive [$block findInst [lindex [lsort -dictionary [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $receive_macro ? [$inst getName] : [continue]}}]] 0]]
$receive setPlacementStatus PLACED
$receive setOrient MY

# a fabric transmit pin on the PHY edge
place_pin -pin_name {fab_tx_payload[0]} -layer $pin_layer -location {10.0 0.0} -force_to_die_boundary

# a cell in the pin channel of the first replay pair
set replay [$block findInst [lindex [lsort -dictionary [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $replay_macro ? [$inst getName] : [continue]}}]] 0]]
set channel_x [expr {[[$replay getBBox] xMax] + 2000}]
set channel_y [expr {[[$replay getBBox] yMin] + 5000}]
foreach inst [$block getInsts] {
  if {[string match INVx1* [[$inst getMaster] getName]]} {
    $inst setLocation $channel_x $channel_y
    break
  }
}

# a scan flop cut out of its chain
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}
