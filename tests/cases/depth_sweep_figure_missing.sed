# expect: no pair_cycles figure
# a passing workload log whose figure line is lost
/^FIGURE pair_cycles /d
