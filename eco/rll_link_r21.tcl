# Release 1.2's edit of the routed partition (design review R21)
#
# The patch of rll_psc clears far_known in the two branches where the end's
# own width request is answered. Release 1.1's netlist decodes both already:
# _07282_ is high when neither an answer to the end's own request nor a lane
# change to standby is taken and no far-end request is in the message
# register, and net1326 is high when one is. far_known's old next state
# (_14402_) is therefore gated by their OR in one OA21 in front of the
# register's D pin. Every gate of the old cone keeps a load, so none is swept.
#
# Each cell is a name and a library cell, each connection an instance, a pin
# and a net. A pin that is connected already leaves its old net first.

set eco_cells {
  eco_r21_far_known OA21x2_ASAP7_75t_R
}

set eco_nets {
  eco_r21_far_known_d
}

set eco_connections {
  eco_r21_far_known A1 _07282_
  eco_r21_far_known A2 net1326
  eco_r21_far_known B _14402_
  eco_r21_far_known Y eco_r21_far_known_d
  {u_psc.far_known$_SDFFE_PP0P_} D eco_r21_far_known_d
}

# Cells of release 1.1 that the edit leaves without a load
set eco_removed {}
