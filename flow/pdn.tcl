# Power grid: M1 and M2 rails, M5 and M6 straps, M8 and M9 mesh, supply pins on M9

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M5 straps carry the via stacks up to M8, so their M7 pads must stay
# between two reserved tracks. Each stack is one cut wide (32 nm on M7) and
# centred midway between reserved tracks, 64 nm clear of both. Offsets give the
# strap centre from the core edge, and every pitch is a multiple of the
# reserved pattern (192 nm).
set pattern $reserved_pitch
set m5_width 0.12
set m5_centre [expr {$m7_offset + $pattern / 2}]
set m5_offset [expr {$m5_centre - $core_left}]
while {$m5_offset < 0.3} {
  set m5_offset [expr {$m5_offset + $pattern}]
}
set m5_pitch [expr {28 * $pattern}]
set m5_spacing [expr {$m5_pitch / 2 - $m5_width}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M8 and M9 carry the current from the bumps across the block. The sign-off
# extraction gives M9 0.4 ohm a square, and at a 21.6 um pitch the mesh
# alone dropped some 12 mV around each bump (route-01: 3.99% on VDD), so each
# rail has a 1.6 um strap every 10.8 um on both layers.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Wider cut pitches keep the stacked cuts at the deck's spacing. Six rows keep
# the stack's M6 landing 444 nm tall, under the 640 nm maximum M6 width and off
# its forbidden multiples of 64 nm, and give its M7 pad 11 nm of enclosure at
# both ends; a stack as tall as the M8 strap broke both rules (route-01: 446
# M6.W.2 and 73 V7.M7.EN.1 markers).
add_pdn_connect -grid core -layers {M5 M8} -max_columns 1 -max_rows 6 -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAMs: their M4 supply pins join the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(MACRO_NAMES) \
  -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
