# Floorplan items that the partition is known to miss, read by
# scripts/check_floorplan.tcl after the flow settings. Each still reports FAIL
# with the reason given here; the README lists it among the open items.
#
# utilization: from release 1.2 the partition keeps release 1.1's core
# (1173.12 x 907.20 um), which the chip has placed, and holds the lane tag
# mapping, its copy of the crossing counter and the crossing number carried
# with every hit besides 1.1's logic. Its cells and SRAMs fill 63.7% of that
# core at the floorplan of 9f576f2 (1.1: 53.0%), above the band of 50 to 57%
# around the specification's 53%. A larger core would move the partition's
# pins and outline in the chip.
set listed_misses {
  utilization "the core keeps release 1.1's size for the chip's floorplan; the lane tag mapping, the counter copy and the carried crossing numbers of release 1.2 add about 11 points"
}
