# PINS
# The grade takes release 1.1's place on the chip, so its pins are release 1.0's, whose final DEF the grade's folder links.
set pins_from build/release/final.def

# SETUP REPAIR
# At 833 ps the deepest cones of the filter, the error units, the gradient and the tap bank miss with LVT alone, so
# setup repair may take SLVT cells on the paths that fail. Hold and electrical repair stay in LVT.
set setup_repair_slvt 1

# FILL
# SLVT cells take fill of their own implant.
set fill_flavours {L SL}
