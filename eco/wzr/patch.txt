# =============================================================================
# patch.txt : CTRL.WZ_REJECT from spare cells of release 1.3
# =============================================================================

# Nets of release 1.3 that the patch taps, each with the term of
# eco/wzr/terms.txt that it must carry (~: its complement)
#
#     net                 term
tap   u_regs._1547_       ctrl_write
tap   u_regs._1548_       ~ctrl_write
tap   net1005             command_data1
tap   net2449             core_reset
tap   u_regs._0531_       hit_ctrl
tap   net973              opcode0
tap   _0334_              opcode3

# Nets that the patch reads by structure: the read data of CTRL bit 1 (the net
# on both A2 and A3 of the gate driving cross_rdata[1]), the scan hop that the
# register joins and the scan enable beside it
#
#     net                 what
read  u_regs._0926_       u_regs.cross_rdata[1]$_SDFFE_PP0P_
hop   u_stage._00526_     u_stage.older_q[3][13]$_SDFF_PP0_ u_stage.older_q[3][14]$_SDFF_PP0_
tap   net410              scan_enable

# New nets
#
#     net
net   wz_reject_q_n
net   wz_reject
net   wz_reject_far
net   wz_reject_hold_n
net   wz_reject_next
net   wz_reject_read_n
net   rdata1_n
net   rdata1
net   opcode0_checked
net   opcode0_checked_n

# The spare flop that holds the RTL's register, named as synthesis names it
#
#          instance            register
register   spare_g07_flop0     u_regs.wz_reject$_SDFFE_PP0P_

# Register and read-back in group g07, beside the CTRL logic of u_regs. The
# register holds WZ_REJECT and clears on core reset:
#   next = ~core_reset & (ctrl_write ? command_data1 : wz_reject)
#
#     instance            pin  net                 function
pin   spare_g07_flop0     D    wz_reject_next      WZ_REJECT register
pin   spare_g07_flop0     SI   u_stage._00526_
pin   spare_g07_flop0     SE   net410
pin   spare_g07_flop0     QN   wz_reject_q_n
pin   spare_g07_inv0      A    wz_reject_q_n       WZ_REJECT
pin   spare_g07_inv0      Y    wz_reject
pin   spare_g07_aoi22     A1   u_regs._1547_       write multiplexer
pin   spare_g07_aoi22     A2   net1005
pin   spare_g07_aoi22     B1   u_regs._1548_
pin   spare_g07_aoi22     B2   wz_reject
pin   spare_g07_aoi22     Y    wz_reject_hold_n
pin   spare_g07_nor0      A    net2449             synchronous reset
pin   spare_g07_nor0      B    wz_reject_hold_n
pin   spare_g07_nor0      Y    wz_reject_next
pin   spare_g07_nand0     A    u_regs._0531_       read-back of bit 1
pin   spare_g07_nand0     B    wz_reject
pin   spare_g07_nand0     Y    wz_reject_read_n
pin   spare_g07_inv1      A    u_regs._0926_       read-back of bit 1
pin   spare_g07_inv1      Y    rdata1_n
pin   spare_g07_nand1     A    rdata1_n            read-back of bit 1
pin   spare_g07_nand1     B    wz_reject_read_n
pin   spare_g07_nand1     Y    rdata1
pin   spare_g07_buf       A    wz_reject           WZ_REJECT to parse
pin   spare_g07_buf       Y    wz_reject_far

# Opcode term in group g39, beside parse's checks: opcode bit 0 as the checks
# read it, so that 08h is checked as 09h while WZ_REJECT is set
#
#     instance            pin  net                 function
pin   spare_g39_ao21      A1   wz_reject_far       opcode term
pin   spare_g39_ao21      A2   _0334_
pin   spare_g39_ao21      B    net973
pin   spare_g39_ao21      Y    opcode0_checked
pin   spare_g39_inv0      A    opcode0_checked     opcode term
pin   spare_g39_inv0      Y    opcode0_checked_n

# Loads that move: the checks' loads of opcode bit 0, the read data's load,
# and the scan hop's far end
#
#     instance            pin  from                to
load  u_parse._1997_      A2   net973              opcode0_checked
load  u_parse._1997_      A3   net973              opcode0_checked
load  u_parse._2000_      D    net973              opcode0_checked
load  u_parse._1944_      A    net973              opcode0_checked
load  u_parse._1989_      B    u_parse._0009_      opcode0_checked_n
load  u_regs._2221_       A2   u_regs._0926_       rdata1
load  u_regs._2221_       A3   u_regs._0926_       rdata1
load  u_stage.older_q[3][14]$_SDFF_PP0_  SI  u_stage._00526_  wz_reject_q_n
