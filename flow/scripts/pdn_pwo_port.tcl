# CORE GRID
# The M5 straps are the partition's supply pins, joined by the top's M6 straps.
define_pdn_grid -name core -voltage_domains CORE -pins $::env(STRAP_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer $::env(STRAP_LAYER) -width 0.12 -spacing 0.072 \
  -pitch $::env(STRAP_PITCH) -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers "M2 $::env(STRAP_LAYER)"
