`verilator_config
// Package sizes that a single unit does not use
lint_off -rule UNUSEDPARAM -file "*rbm_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*rbm_pkg.sv" -match "*'ptr'*"

// Answer fields, read data bits and handshakes that the walkers do not need
lint_off -rule UNUSEDSIGNAL -file "*rbm_free.sv" -match "*'free_tbl_rsp'*"
lint_off -rule UNUSEDSIGNAL -file "*rbm_free.sv" -match "*'rsp_valid'*"
lint_off -rule UNUSEDSIGNAL -file "*rbm_free.sv" -match "*'rsp_desc_rdata'*"
lint_off -rule UNUSEDSIGNAL -file "*rbm_free.sv" -match "*'rsp_link_rdata'*"
lint_off -rule UNUSEDSIGNAL -file "*rbm_retx.sv" -match "*'retx_tbl_rsp'*"
lint_off -rule UNUSEDSIGNAL -file "*rbm_retx.sv" -match "*'rsp_link_rdata'*"
lint_off -rule UNUSEDSIGNAL -file "*rbm_retx.sv" -match "*'rsp_head'*"
lint_off -rule UNUSEDSIGNAL -file "*rbm_retx.sv" -match "*'cq_complete_ready'*"

// The kit's clock gate model is named after its cell, not its file
lint_off -rule DECLFILENAME -file "*/icg_model.sv"
