# SDC of the top's Vt step: the top's SDC, then the margins at the tiles'
# clock pins (flow/top/view_gaps.tcl), so that the step keeps the slack
# that the ECO rounds kept on the paths into the tiles. On top-route-9 the
# step, which read the top's SDC alone, moved cells on those paths to
# higher Vt down to the design's worst slack of +6.1 ps at SS, and flat
# timing read the bus into u_tile_3 at -8.3 ps.
source constraints/proj_top.sdc
source flow/top/view_gaps.tcl
