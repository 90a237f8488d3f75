# Bad input for scripts/scan_shift: swaps the first two flops of the first chain
# of a chain report, so that the report's shift order no longer matches the netlist.
# sed -f tests/cases/scan_shift_swapped_flops.sed scan_chains.txt > broken.txt
2{h;d}
3G
