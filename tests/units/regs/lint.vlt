`verilator_config
// The kit's clock gate model is named after its cell, not its file
lint_off -rule DECLFILENAME -file "*/icg_model.sv"
