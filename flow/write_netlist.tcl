# Netlist of the placed design for the equivalence check, without the scan
# outputs, which the RTL leaves undriven

source flow/load.tcl
read_db $flow_dir/5_placed.odb

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $flow_dir/rbm_placed_equiv.v
