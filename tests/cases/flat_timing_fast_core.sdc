# ple_top functional constraints with clk_core at 700 ps instead of 888, an
# input that scripts/flat_timing must fail on (--top-sdc func=THIS_FILE)
rename create_clock create_clock_as_specified
proc create_clock {args} {
  set period [expr {[lsearch -exact $args -period] + 1}]
  if {[lindex $args $period] == 888} {
    lset args $period 700
  }
  # OpenSTA reads the calling command back as a list, which {*}$args is not
  eval [linsert $args 0 create_clock_as_specified]
}
source [file join [file dirname [info script]] .. .. sdc ple_top_func.sdc]
rename create_clock {}
rename create_clock_as_specified create_clock
