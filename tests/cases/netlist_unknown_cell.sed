# ============================================================================
# netlist_unknown_cell.sed : one inverter of the routed netlist given a
# master that no library has
# ============================================================================
# Applied to a copy of final.v by make netlist-models-fails. The session
# must fail on that cell, and show the linker's warning for its module.
0,/^ INVx1_ASAP7_75t_R /s// INVx1_ASAP7_75t_UNKNOWN /
