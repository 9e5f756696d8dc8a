# Slice power grid

# Connect supplies

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid

# Rails on M1 and M2, straps on M5 and M6, supply pins on M6 for the top.
# The port band has no M6 and is fed through M5 alone, so the M5 straps are
# 0.792 um wide. They keep that width over their whole length, since a wide
# section ending on a narrow strap is a bend, which the M5 rules forbid.
# The via stacks from the M2 rails up to them stay four cuts wide: a stack
# as wide as the strap puts an M3 pad under it at every rail, which takes
# the M3 tracks under every strap, and global routing then overflowed.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.792 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5} -max_columns 4
add_pdn_connect -grid core -layers {M5 M6}

# Join the SRAMs

# Their supply pins are M4 stripes under the core grid's M5 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_64x256 fakeram7_128x64} \
  -orient {R0 MY R180 MX} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}
