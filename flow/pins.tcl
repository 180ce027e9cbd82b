# ----------------------------------------------------------------------------
# pins.tcl: pin positions of sdm
# ----------------------------------------------------------------------------

# Every pin stays where the pin order puts it, so that a new run of the
# block keeps the routes of the chip's top. The sides follow the
# interfaces: equalizer west, decoder east, PCS north, control south.
source flow/pin_positions.tcl
