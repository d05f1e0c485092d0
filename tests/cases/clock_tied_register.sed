# ============================================================================
# clock_tied_register.sed : a register that is no spare with its clock tied
# ============================================================================
# Renames the spare flop of group a1, whose clock pin is on its group's tie
# net, so that the clock check must count it as a register reached by no
# clock.
s/ spare_a1_flop (/ tied_a1_flop (/
