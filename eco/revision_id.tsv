# Release 2.1's ID revision 0x5242_4D02 in spare cells of release 2.0
# expect INSTANCE PIN NET: the base has the pin on that net
# connect INSTANCE PIN NET: the pin moves onto the net, which is made if new

# Release 2.0's connections
expect   u_regs.u_ahb.ahb_hrdata[0]$_DFFE_PP_   D    _022171_
expect   u_regs.u_ahb.ahb_hrdata[1]$_DFFE_PP_   D    _022173_
expect   _066475_                               Y    _022171_
expect   _066477_                               Y    _022173_
expect   spare_regs_0_nor2_0                    A    spare_regs_0_tie
expect   spare_regs_0_nor2_0                    B    spare_regs_0_tie
expect   spare_regs_0_aoi21_0                   A1   spare_regs_0_tie
expect   spare_regs_0_aoi21_0                   A2   spare_regs_0_tie
expect   spare_regs_0_aoi21_0                   B    spare_regs_0_tie
expect   _066476_                               Y    _022172_
expect   _066451_                               Y    _022147_
expect   _066383_                               Y    _022079_
expect   u_regs.u_core.cross_rdata[0]$_DFFE_PP_ QN   _013590_
expect   u_regs.u_core.cross_rdata[1]$_DFFE_PP_ QN   _013591_

# Bit 0 loads 0 in IDLE
connect  spare_regs_0_nor2_0                    A    _022172_
connect  spare_regs_0_nor2_0                    B    _013590_
connect  spare_regs_0_nor2_0                    Y    revision_hrdata0_d
connect  u_regs.u_ahb.ahb_hrdata[0]$_DFFE_PP_   D    revision_hrdata0_d

# Bit 1 loads 1 in IDLE
connect  spare_regs_0_aoi21_0                   A1   _022147_
connect  spare_regs_0_aoi21_0                   A2   _013591_
connect  spare_regs_0_aoi21_0                   B    _022079_
connect  spare_regs_0_aoi21_0                   Y    revision_hrdata1_d
connect  u_regs.u_ahb.ahb_hrdata[1]$_DFFE_PP_   D    revision_hrdata1_d
