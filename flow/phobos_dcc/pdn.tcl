# Top power grid

# Connect supplies

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the top grid

# Rails and M5 straps feed the spine and the channel. M5 and M7 both run
# north-south, so the M5 straps reach the M8 mesh through stacked vias. M7
# straps cross the whole die to join the slices' M6 straps to M8, and M8/M9
# form the mesh with the supply pins. pdngen keeps M1 to M6 off the slices,
# whose abstract blocks them.
#
# The bumps sit on M9, so its straps alternate VDD and VSS every 3.0 um.
# The 54-um bump pitch is nine strap pitches of one rail, an odd number, so
# the bumps of both rails, half a bump pitch apart, land on straps of their
# own, and each pad covers three straps of its rail. No signal uses M9. The
# straps are 2.0 um wide, the most that the layout rules allow on M9, at the
# 1.0-um spacing of wide M9.
#
# M8 alternates every 2.7 um, as over the slices. The clear-value SRAM is
# only 6 um high, and with a single M8 strap of each rail along its edges
# its 0.12-um M5 straps carried the current up to 5 um (1.43% on VSS in top
# run 8). Three straps now cross it, so no point of it lies more than about
# 2 um from an M8 strap of its net. M8 stays below 1.805 um, above which a
# via from below needs two cuts.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The first M5 strap pair starts 1.9 um into the die, clear of the west and
# east edge pins on M4, whose 0.48-um shapes the M4 pads of the M2 to M5
# stacks under a pair at 0.3 um overlapped (top run 5: 201 shorts). Each
# pair also stays 0.45 um from the M7 straps, which the M5 to M8 stacks pass.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 1.7 -spacing 1.0 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.8
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# Keep each stacked via from M5 to M8 four cuts long. Across the whole M8
# strap its M6 and M7 pads would cut every third M6 track of the spine at
# each M5 strap. The stock arrays put the V6 cuts 34 nm apart where the
# rules ask for 45, hence the pitch.
add_pdn_connect -grid top -layers {M5 M8} -max_rows 4 -cut_pitch 0.08
add_pdn_connect -grid top -layers {M7 M8}

# The stock via arrays between M8 and M9 break the layout rules, so their
# cuts are spread to a wider pitch.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join the slices

# Their supply pins are the M6 straps outside the port band. Each V6 array
# fills the M7 strap's width at an 80-nm cut pitch, 21 cuts, because the
# array next to a pin strap's middle carries that strap's whole current in
# the IR check. The stock array puts the cuts 34 nm apart where the rules
# ask for 45.
#
# Over each slice this grid replaces the top's M7 and M8. The IR check loads
# each M6 pin strap at its middle, 84.8 um into the slice, and the nearest
# bump rows of VDD lie up to 59 um from the slice's far pin straps, so M7
# runs every 2.7 um per net with a VDD strap 0.3 um from that middle, and
# M8 alternates every 2.7 um. The offsets count from the slice's own edge,
# so all four slices get the same pattern. M8 stays below 1.805 um.
define_pdn_grid -name slice -voltage_domains CORE -macro -cells dcc_slice -orient {R0 MX}
add_pdn_stripe -grid slice -layer M7 -width 0.544 -pitch 2.7 -offset 3.51 -nets VDD
add_pdn_stripe -grid slice -layer M7 -width 0.544 -pitch 2.7 -offset 2.16 -nets VSS
add_pdn_stripe -grid slice -layer M8 -width 1.7 -spacing 1.0 -pitch 5.4 -offset 2.7
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid slice -layers {M7 M8}
add_pdn_connect -grid slice -layers {M8 M9} -cut_pitch 0.114

# Join the SRAMs

# Their supply pins are M4 stripes, 0.096 um wide, which the 5.4-um M5
# pitch left up to 5 um long between vias, and the SRAMs were the top's
# worst IR drop in run 5 (21.4 mV at the clear-value SRAM). M5 straps at a
# fifth of the pitch over each SRAM bring every point within 0.6 um of a
# via, and reach the M8 straps above it directly.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_256x32 fakeram7_64x28} \
  -orient {R0 MY R180 MX} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -max_rows 4 -cut_pitch 0.08
