# XPIC two-lane derivative at lower power, settings

# Outline, pins, grid, stripes and spares
# Release 2.2 takes the place of release 2.1 in the chip, so every setting of
# the two-lane derivative stands.
source [file join [file dirname [info script]] settings_l2.tcl]
