# environment: DESIGN, RESULTS, DATABASE (.odb or .def), PLATFORM_DIR, and BLOCK_VIEWS for the
# top
source [file join [file dirname [file normalize [info script]]] .. .. flow load.tcl]

if {![info exists env(DATABASE)] || $env(DATABASE) eq ""} {
  error "DATABASE is not set"
}
set database $env(DATABASE)
if {![file isfile $database] || [file size $database] == 0} {
  error "no database $database"
}
if {[file extension $database] eq ".def"} {
  read_layouts
  read_def $database
} else {
  read_db $database
}

set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $design} {
  error "$database does not hold $design"
}
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc area_of {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Taps, end caps, fill and decaps are physical only and are left out of cell counts.
proc physical_only {master} {
  return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ENDCAP ENDCAP}
    || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

proc boxes_meet {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}
