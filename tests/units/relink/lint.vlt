`verilator_config
// The shared package carries sizes and functions that the relink engine does not use
lint_off -rule UNUSEDPARAM -file "*/rbm_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*/rbm_pkg.sv"

// Tail fields carry a pointer and a valid bit, and their top three bits are spare
lint_off -rule UNUSEDSIGNAL -file "*/rbm_relink_slot.sv" -match "*source_tail*"
lint_off -rule UNUSEDSIGNAL -file "*/rbm_relink_slot.sv" -match "*target_tail*"

// The kit's clock gate model is named after its cell, not its file
lint_off -rule DECLFILENAME -file "*/icg_model.sv"
