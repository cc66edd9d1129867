# Hold repair in scan shift, on the global routes

source flow/load_corners.tcl
source flow/report_stage.tcl
read_db $flow_dir/7_global_route.odb

# Both modes
# The functional mode bounds the scan inputs like asynchronous pins with no
# hold check, so their paths to the first flop of each chain are held in the
# shift scenes alone. The func scenes keep the repair from spending their
# setup or hold.
read_modes
source flow/rc.tcl
set_dont_use $dont_use_cells

# The chains were stitched after the port buffers were put in, so each scan
# input gets its own buffer here.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {!$buffered} {
    set name [string map {[ _ ] {}} [$bterm getName]]
    insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name ${name}_buffer -net_name ${name}_buffered
  }
}

# Each scan output likewise gets a buffer of its own at its pin, where its
# net is shared with the last flop's functional loads.
set buffer_master [[ord::get_db] findMaster $port_buffer]
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [regexp {^(BUF|INV)} [[$driver getMaster] getName]] && [llength [$net getITerms]] == 1} {
    continue
  }
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
  set buffered [odb::dbNet_create $block ${name}_buffered]
  $bterm disconnect
  $bterm connect $buffered
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  $buffer setLocation $x [$core yMin]
  $buffer setPlacementStatus PLACED
}
global_connect

estimate_parasitics -global_routing
report_stage shift_hold
global_route -start_incremental

# Setup on the global routes as this stage reads them
# Read back from the global route stage's database, the estimate can time
# a func path some ps later than that stage did before writing it, so the
# setup repair of that stage runs again here, ahead of the hold cells.
set setup_repair_margin $setup_margin
if {![layout_hook setup_repair]} {
  repair_timing -setup -setup_margin $setup_margin
}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental
check_placement

estimate_parasitics -global_routing
report_stage shift_hold_repaired
stage_gate shift_hold
write_db $flow_dir/8_shift_hold.odb
