# Partition configuration with the pin edge swapped

# Take the real configuration and move every pin group to the north edge.
# The floorplan check must fail on it, because the partition's pins belong
# on the south edge.
source flow/config/rmf_part.tcl
set pin_groups [lmap group $pin_groups {lreplace $group 0 0 north}]
