# Bad input for scripts/scan_shift: ties the first SI pin of a netlist low.
# sed -f tests/cases/scan_shift_tied_si.sed NETLIST.v > broken.v
0,/\.SI([^)]*)/s//.SI(1'b0)/
