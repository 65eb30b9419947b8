# Place-and-route settings of the tool's own

# Turn off the repair's buffering against crosstalk, which no limit of the
# partition asks for and which can fill a die with buffers
set_signoff_parts -noise_cures 0

# Keep the setup repair of the ECO stages to sizes and buffers. The tool's
# repair also moves cells by default, which a routed layout would pay for in
# new wires.
set ::eco_setup_options {-skip_cell_moves}

# Keep nothing in hand at ends that already meet the ECO stages' hold
# margin, so that hold buffers go only to the ends below it
set ::eco_hold_options {-hold_missed_only}
