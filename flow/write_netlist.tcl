# Netlist of the placed or the final design for the equivalence check,
# without the scan outputs, which the RTL leaves undriven

source flow/load.tcl
set stage placed
if {[info exists ::env(NETLIST_STAGE)]} {
  set stage $::env(NETLIST_STAGE)
}
read_db $flow_dir/[dict get {placed 5_placed.odb final 10_final.odb} $stage]

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $flow_dir/rbm_${stage}_equiv.v
