# XPIC two-lane derivative at lower power, settings

# Outline, pins, grid, stripes and spares
# Release 2.2 takes the place of release 2.1 in the chip, so every setting of
# the two-lane derivative stands.
source [file join [file dirname [info script]] settings_l2.tcl]

# Routed ECO
# The wires of the averager's sine-table decode detour round the crowded area
# near (1,300, 590) um, which global routing reports as the tightest, and the
# path into sine_low[3] loses 1.01 ns against the clock tree stage's estimate,
# over that stage's 1.0 ns margin. Two NAND gates on it drive nets that grew
# by about 20 fF each, and the one that the kit has in a stronger size is sized
# up on the routed database.
set eco_resize {_33338_ sg13g2_nand2_2}
