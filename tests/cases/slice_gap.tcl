# environment: DATABASE (the top), OUTPUT (DEF)
# Slice 1 is moved 10 um east, so its gap to the keep-out grows past 12 um.
read_db $env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice [$block findInst u_slice1]
lassign [$slice getLocation] x y
$slice setPlacementStatus PLACED
$slice setLocation [expr {$x + 10 * $dbu}] $y
$slice setPlacementStatus FIRM
write_def $env(OUTPUT)
