# PINS
# Revision B takes release 2.1's place on the chip, whose pins are release 1.0's, so it copies them from the same DEF.
set pins_from build/release/final.def

# SETUP REPAIR
set setup_repair_slvt 1

# FILL
set fill_flavours {L SL}

# CHANNELS
# The macro channels stay hard blockages through every stage after placement. Hold buffers for the SRAM pins stand
# outside them.
set soft_channels 0

# SPARE CELLS
# One group every 18 um or so puts each point of the core within about 13 um of a group.
set spare_pitch 18.0
