# A spare input left open
s/ ( spare_regs_0_nand2_0 A )//
