# Bad input for scripts/view_check: drops the records of chan_ready[3] from a
# session's log, as a report cut short would lose them.
# sed -f tests/cases/view_check_lost_port.sed OUT/flat_SS/sta.log > BAD/flat_SS/sta.log
/^VIEW \(port\|slack\) chan_ready\[3\] /d
