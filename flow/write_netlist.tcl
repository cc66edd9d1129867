# Netlist of the placed or the final design for the equivalence check,
# without the scan outputs, which the RTL leaves undriven

source flow/load.tcl
set stage placed
if {[info exists ::env(NETLIST_STAGE)]} {
  set stage $::env(NETLIST_STAGE)
}
set database $flow_dir/[dict get {placed 5_placed.odb final 10_final.odb} $stage]
set netlist_file $flow_dir/rbm_${stage}_equiv.v
if {[info exists ::env(NETLIST_DATABASE)]} {
  set database $::env(NETLIST_DATABASE)
  set netlist_file $::env(NETLIST_FILE)
}
read_db $database

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $netlist_file
