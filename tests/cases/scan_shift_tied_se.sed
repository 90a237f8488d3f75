# Bad input for scripts/scan_shift: ties the first SE pin of a netlist low, so
# that one scan cell takes D while the chain shifts and only the simulation sees it.
# sed -f tests/cases/scan_shift_tied_se.sed NETLIST.v > broken.v
0,/\.SE([^)]*)/s//.SE(1'b0)/
