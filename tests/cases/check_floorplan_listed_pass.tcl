# Self-test input for scripts/check_floorplan.tcl: an item that passes, listed
# as a miss, must fail the check.
dict set listed_misses "lane pins" "self-test: listed while it passes"
