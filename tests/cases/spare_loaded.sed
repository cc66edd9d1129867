# A spare output that drives the group's tie net
s/( spare_regs_0_tielo_0 L )/& ( spare_regs_0_nand2_1 Y )/
