# The flop of a spare group loses its spare name
s/spare_regs_0_dffhqn_0/regs_0_dffhqn_0/g
