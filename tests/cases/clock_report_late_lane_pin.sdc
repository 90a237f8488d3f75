# ple_top functional constraints with 150 ps on the buffer that drives lane 3's
# clk_core pin, an input on which the clock report must fail
# (scripts/flat_timing ... --clocks-only --top-sdc func=THIS_FILE)
source [file join [file dirname [info script]] .. .. sdc ple_top_func.sdc]

set lane_clock_driver [get_pins -of_objects [get_nets -of_objects [get_pins u_lane3/clk_core]] -filter "direction == output"]
if {[llength $lane_clock_driver] != 1} {
  error "u_lane3/clk_core has [llength $lane_clock_driver] drivers, expected one"
}
set lane_clock_buffer_input [get_pins -of_objects [get_cells -of_objects $lane_clock_driver] -filter "direction == input"]
set_assigned_delay -cell -from $lane_clock_buffer_input -to $lane_clock_driver 150
