# environment: RESULTS, STAGE, OUTPUT
read_db $env(RESULTS)/$env(STAGE).odb

# scan outputs off, as in the reference
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $env(OUTPUT)
