# Top clock trunk to the partitions
#
# The clk port sits at the middle of the south edge. The feed's clk pin is
# 63 um north of it, and the slices' clk pins face the channels between the
# north and south slices, about 240 um away by the channels. Each partition
# pin gets a buffer of its own beside it (cts_post.tcl), and that buffer is
# fed from one node of this trunk, so that no clock wire runs more than
# about 75 um between buffers.
#
# The trunk has two stages. The first buffer stands 50 um north of the port,
# in the gap between the score store and the feed, and drives the feed's
# pin buffer beside it and one buffer at the mouth of each horizontal
# channel between the slices. Those drive the two slice pins in their
# channel straight, 64 um west or east. Each stage of BUFx12 costs about
# 40 ps at SS, and every stage here delays the top's registers too, since
# they are padded to the partition pins plus the partitions' insertion. The
# west and east halves mirror each other, so the four slices see the same
# wire; the feed's branch gets delay buffers to match them.
#
# Each node: name, x and y in um, and the node that drives it ("port" for
# the clk port). Coordinates follow the floorplan of macros.tcl: slices at
# x 2.16 to 124.2 and 286.4 to 408.5, centre column from 136.1, slice rows
# meeting at y 97.2 and 109.1, score store up to y 44.2, feed from y 62.6.
set ::ncs_clock_trunk {
  {clock_trunk_centre 205.0  50.0 port}
  {clock_trunk_west   128.0 103.0 clock_trunk_centre}
  {clock_trunk_east   282.0 103.0 clock_trunk_centre}
}

# The trunk node that feeds each partition's pin
set ::ncs_clock_taps {
  u_feed   clock_trunk_centre
  u_slice0 clock_trunk_west
  u_slice1 clock_trunk_west
  u_slice2 clock_trunk_east
  u_slice3 clock_trunk_east
}

# Pins driven straight from their node, without a buffer of their own
set ::ncs_clock_direct {u_slice0 u_slice1 u_slice2 u_slice3}
