# environment: DATABASE (the placed top), OUTPUT (netlist)
# Chain 0 enters slice 0 straight from its scan input, so its top segment is left off every
# chain and chain 0 is 40% shorter than the others.
read_db $env(DATABASE)
set block [ord::get_db_block]
set input [[$block findBTerm {scan_in[0]}] getNet]
foreach iterm [$input getITerms] {
  $iterm disconnect
}
set pin [[$block findInst u_slice0] findITerm {scan_in[0]}]
$pin disconnect
$pin connect $input
write_verilog $env(OUTPUT)
