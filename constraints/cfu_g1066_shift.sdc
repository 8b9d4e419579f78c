# =============================================================================
# cfu_g1066_shift.sdc : scan shift mode of the 1066 MHz grade
# =============================================================================

# Shift runs both clocks at 100 MHz with the tester's 4 ns budgets, as in
# release 1.0 and both earlier grades, whose shift constraints the grade takes unchanged.
source [file join [file dirname [info script]] cfu_shift.sdc]
