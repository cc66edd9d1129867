# Release 2.1: ID revision 0x01 to 0x02, in metal on release 2.0's routed database
#
# Only ahb_hrdata[0] and ahb_hrdata[1] of u_regs.u_ahb change, because ID
# goes from 0x5242_4D01 to 0x5242_4D02. Both registers keep their clock gate,
# whose enable (reset, ID read, core answer) is unchanged; only the value
# loaded in the IDLE state swaps. The new synthesis builds the two cones as
#   bit 0: NOR2(rst | idle, ~cross_rdata[0])      (was AOI21, loading 1 in IDLE)
#   bit 1: AOI21(~idle, ~cross_rdata[1], rst)      (was NOR2, loading 0 in IDLE)
# and the base already has every input as a net, so one NOR2 and one AOI21
# of the nearest spare group (spare_regs_0, about 60 um south of the two
# registers) rebuild them. The old gates stay in place with open outputs.
#
# Base nets used
#   _022172_  rst | (state == IDLE), the OR2 that feeds every bit loading 0 from ID
#   _022147_  ~(state == IDLE), the inverter that feeds every bit loading 1
#   _022079_  rst of the fabric domain (u_fabric_rst_sync.stage[1] inverted)
#   _013590_  ~cross_rdata[0], QN of u_regs.u_core.cross_rdata[0]
#   _013591_  ~cross_rdata[1], QN of u_regs.u_core.cross_rdata[1]
#
# expect INSTANCE PIN NET: the base must have the pin on that net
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
