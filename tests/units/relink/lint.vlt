`verilator_config
// The shared package carries sizes and helpers that the relink engine does not use
lint_off -rule UNUSEDPARAM -file "*/rbm_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*/rbm_pkg.sv"
