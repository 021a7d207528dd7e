# ============================================================================
# tm2_space.drc : TopMetal2 space beside wide lines (TM2.bR)
# ============================================================================
# The kit's deck checks TM2.bR as a separation between TopMetal2 and its own
# wide part, which gives no marker even for two wide lines 3 um apart. The
# space is taken here on TopMetal2 alone, and a marker counts where it
# touches a line wider than 5.0 um.
# usage: klayout -b -rd input=GDS -rd top=CELL -rd report=LYRDB -r tm2_space.drc

deep
source($input, $top)
report("TM2.bR", $report)

space     = 5.0
width     = 5.0
run       = 50.0

topmetal2 = input(134, 0).merged
wide      = topmetal2.sized(-(width / 2).um).sized((width / 2).um)
pairs     = topmetal2.space(space.um, projection, projection_limits((run + 0.001).um, nil))
markers   = pairs.polygons.interacting(wide)

markers.output("TM2.bR", "TopMetal2 space below #{space} um beside a line wider than #{width} um over a run of more than #{run} um")
puts "TM2.bR markers: #{markers.count}"
