# Bad input for scripts/scan_shift: gives chain 3 of a chain report a length of 999.
# sed -f tests/cases/scan_shift_wrong_length.sed scan_chains.txt > broken.txt
/^CHAIN 3 /s/[0-9]*$/999/
