# Registers that are new in the ECO and get no clock gate, as synthesis
# patterns. The stage keeps the base's clock tree, and a new gate has no tree
# behind it: the fourth retransmit request entry, behind two new gates, was
# clocked 417 ps after core_clk with 257 ps of slew at its flops.
retx_req_queue?3??
