# ==============================================================================
# func.sdc   Pixel budget beyond reach, for the port slack check
# ==============================================================================
source [file join [file dirname [info script]] .. .. .. eco constraints func.sdc]

# A pixel budget of 7.0 ns leaves no time inside the block.
set_input_delay {*}$core_outside -max 7.0 $pix_inputs
