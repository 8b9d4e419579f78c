# Terms of release 1.3's register file and parse stage that the patch taps

bias u_parse.stage_opcode 8 0x00 0x01 0x02 0x08 0x09 any
bias u_regs.command_addr 12 0x000 any
bias u_regs.state 3 1 any

opcode        = bus("u_parse.stage_opcode", 8)
opcode0       = opcode[0]
opcode3       = opcode[3]
exec_state    = equal(bus("u_regs.state", 3), 1)
write_strobe  = exec_state & reg("u_regs.command_write")
hit_ctrl      = equal(bus("u_regs.command_addr", 12), 0x000)
ctrl_write    = write_strobe & hit_ctrl
command_data1 = reg("u_regs.command_data[1]")
scan_mode     = port("scan_mode")
core_reset    = ~((scan_mode & port("core_rst_n")) | (~scan_mode & reg("u_core_rst_sync.stage2")))
scan_enable   = port("scan_en")
