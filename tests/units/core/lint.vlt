`verilator_config
// The top takes the walk end from the pin, so the retransmit unit's own is left open
lint_off -rule PINCONNECTEMPTY -file "*rtl/rbm.sv" -match "*'retx_done_*'*"
