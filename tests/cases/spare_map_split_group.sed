# expect: ^FAIL group g26 is split by a placement region \(13 of 14 cells
# One cell of the group inside the fetch region is taken off the region's
# member list.
/^GROUPS/,/^END GROUPS/s/ spare_g26_xor / /
