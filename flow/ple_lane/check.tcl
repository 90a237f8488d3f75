# ple_lane holds no macros
if {[llength $macros]} {
  fail "the lane holds [llength $macros] macros, planned none"
} else {
  pass "no macros in the lane"
}
