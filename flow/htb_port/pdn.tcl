add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# strap pairs every 5.4 um, offset so that the centre, where the clock pin sits, falls midway between two pairs
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set die [$block getDieArea]
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set pair_centre [expr {$strap_width + $strap_spacing / 2}]
set centre_x [expr {(([$die xMin] + [$die xMax]) / 2.0 - [$core xMin]) / $dbu}]
set strap_offset [expr {fmod($centre_x + $strap_pitch / 2 - $pair_centre, $strap_pitch)}]
if {$strap_offset < 0} {
  set strap_offset [expr {$strap_offset + $strap_pitch}]
}

# rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# the core straps cross the macros and drop onto their M4 supply bars
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {1.0 0.54 1.0 0.54} -default
add_pdn_connect -grid sram -layers {M4 M5}
