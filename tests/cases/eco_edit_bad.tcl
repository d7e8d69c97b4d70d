# An edit that removes a live cell: the gate before far_known's new OA21 goes,
# and the new cell takes its inputs' net instead. The ECO stage must refuse it.
set eco_cells {
  eco_r21_far_known OA21x2_ASAP7_75t_R
}
set eco_nets {
  eco_r21_far_known_d
}
set eco_connections {
  eco_r21_far_known A1 _07282_
  eco_r21_far_known A2 net1326
  eco_r21_far_known B _14401_
  eco_r21_far_known Y eco_r21_far_known_d
  {u_psc.far_known$_SDFFE_PP0P_} D eco_r21_far_known_d
}
set eco_removed {_24192_}
