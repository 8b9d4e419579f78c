# Terms of release 1.0's parse stage and split load, over register values

bias u_parse.stage_opcode 8 0x00 0x01 0x02 0x08 any

opcode      = bus("u_parse.stage_opcode", 8)
flush       = equal(opcode, 0x00)
write       = equal(opcode, 0x01)
read        = equal(opcode, 0x02)
zeroes      = equal(opcode, 0x08)
write_class = write | zeroes
opcode_bad  = ~(flush | write | read | zeroes)
field_bad   = reg("u_parse.stage_field_bad")
ns_bad      = reg("u_parse.stage_ns_bad")
end_high    = bus("u_parse.stage_end_high", 33)
nsze_high   = bus("u_parse.stage_nsze_high", 32) + [ZERO]
range_over  = greater(end_high, nsze_high) | (same(end_high, nsze_high) & reg("u_parse.stage_low_over"))
passed      = ~opcode_bad & ~field_bad & ~ns_bad
status_80   = passed & range_over & ~flush
single      = flush | opcode_bad | field_bad | ns_bad | (range_over & ~flush)
load        = reg("u_parse.parsed_valid") & reg("u_ctx.next_valid") & ~reg("u_split.split_busy")
scrubbing   = reg("u_parse.scrubbing")
command_10  = reg("u_regs.command_data[10]")
not_bad     = ~field_bad & ~ns_bad
opcode_high = equal(opcode[4:8], 0)
opcode_rest = equal(opcode[4:8] + opcode[1:3], 0)
write_low   = opcode[0] ^ opcode[3]
