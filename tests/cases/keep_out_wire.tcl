# environment: DATABASE (the top), OUTPUT (DEF)
# One signal wire on M4 and one on M7 are drawn across the keep-out, which must hold no
# routing below M8.
read_db $env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set y [expr {round(20.016 * $dbu)}]
foreach {layer net_name} {M4 rst_n M7 presetn} {
  set net [[$block findBTerm $net_name] getNet]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    set wire [odb::dbWire_create $net]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath [[ord::get_db_tech] findLayer $layer] ROUTED
  $encoder addPoint [expr {70 * $dbu}] $y
  $encoder addPoint [expr {130 * $dbu}] $y
  $encoder end
}
write_def $env(OUTPUT)
