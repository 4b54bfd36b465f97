# M8 AND M9
# The platform gives the top's power mesh layers no resistance, and any drop
# analysis on them then stops with PSM-0021. The values are the extraction
# rules' sheet resistances per micron of a minimum-width wire.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# SLEW AT PARTITION PINS
# As in the clock tree stage, the views' pins get the kit's slew limit.
set_max_transition 320 [current_design]
