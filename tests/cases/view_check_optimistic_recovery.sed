# Bad input for scripts/view_check: sets the constraint of rst_cfg_n against
# cfg_clk in a timing model of ple_top to -1000 ps, which makes the model's
# recovery of that reset hundreds of ps optimistic.
# sed -f tests/cases/view_check_optimistic_recovery.sed ple_top_SS.lib > BAD/ple_top_SS.lib
/pin("rst_cfg_n")/,/^    }/{
  /setup_rising/,/^      }/s/values("[^"]*")/values("-1000.0")/
}
