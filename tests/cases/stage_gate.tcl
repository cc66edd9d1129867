# The routed repair's gate, rerun on a built database

source flow/load_corners.tcl
source flow/report_stage.tcl
read_db $::env(GATE_DATABASE)
read_modes
source flow/rc.tcl
extract_parasitics -ext_model_file $extraction_rules -for_timing
report_stage repair_routed

# At the settings' floors, as the stage ran it
stage_gate repair_routed

# At floors above what the layout reaches
dict set setup_floors repair_routed $::env(GATE_SETUP_FLOOR)
dict set hold_floors repair_routed $::env(GATE_HOLD_FLOOR)
stage_gate repair_routed
