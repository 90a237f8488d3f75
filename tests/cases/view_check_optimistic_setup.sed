# Bad input for scripts/view_check: sets the setup constraint of desc_valid in a
# timing model of ple_top to -1000 ps, which makes the model hundreds of ps
# optimistic on that input.
# sed -f tests/cases/view_check_optimistic_setup.sed ple_top_SS.lib > BAD/ple_top_SS.lib
/pin("desc_valid")/,/^    }/{
  /setup_rising/,/^      }/s/values("[^"]*")/values("-1000.0")/
}
