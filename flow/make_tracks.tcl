# Routing tracks on the cells' grid
#
# The platform's track script lays Metal1 to Metal5 at 0.42 um in x and 0.48 um in y (Metal5 at 3.48 um
# in x), which misses the cells' grid: the sites are 0.48 um wide and the rows 3.78 um high, nine times
# 0.42 um, and the technology LEF gives the vertical layers (Metal2, Metal4) a pitch of 0.48 um and the
# horizontal ones (Metal1, Metal3, Metal5) 0.42 um. Here Metal1 to Metal5 take 0.48 um in x and 0.42 um
# in y from the origin, which puts a vertical track on each site's pin column and a horizontal one on
# each pin row (for example sg13g2_nand2_1's inputs centred at x = 0.48 and 1.44 um, y = 1.68 um), and
# the port pins of flow/pins.tcl, snapped to 0.48 um on Metal2 and 0.42 um on Metal3, on a track.
# TopMetal1 is laid at 3.28 um, its width plus spacing (1.64 um each), where the platform and the LEF's
# PITCH give 2.28 um: on the routed layout of commit b01c4e0 the detailed router could use only every other
# TopMetal1 track that the global router counted, and a repair trial left TopMetal1 spacing violations
# 0.64 um wide (2.28 um less 1.64 um) between two rerouted nets. TopMetal2 is as the platform lays it.
# In two trials of the same flow, one with these tracks and one with the platform's on Metal1 to Metal5,
# the stage's global route ended with no overflow on these and with 192 overflowed edges on the platform's.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
