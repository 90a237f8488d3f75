# Outline: core area for the planned utilization, in the plan's proportions.
# The width is a multiple of 0.432 um (sites and M5 tracks), so that a lane
# placed on that grid at the top keeps its pins on the top's tracks.
set core_target [expr {$cell_area * $area_growth / $utilization}]
set core_width [expr {sqrt($core_target / $aspect)}]
set die_width [snap_up [expr {$core_width + 2 * $core_margin}] 0.432]
set die_height [snap_up [expr {$core_target / ($die_width - 2 * $core_margin) + 2 * $core_margin}] [expr {2 * $row_height}]]

# No macros in the lane
set halo_x 0
set halo_y 0
