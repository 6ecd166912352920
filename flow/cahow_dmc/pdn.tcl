add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# bump array: one array at the bump pitch, centred on the die, with VDD and VSS alternating along
# every row and column, so that neighbouring bumps of either supply are one pitch apart
set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
set die_height [ord::dbu_to_microns [[$block getDieArea] dy]]
set core_x0 [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set core_y0 [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set pitch $::env(BUMP_PITCH)
set pad $::env(BUMP_PAD)
set columns [expr {int(($die_width - $pad) / $pitch) + 1}]
set rows [expr {int(($die_height - $pad) / $pitch) + 1}]
set bump_x0 [expr {($die_width - ($columns - 1) * $pitch) / 2}]
set bump_y0 [expr {($die_height - ($rows - 1) * $pitch) / 2}]

# Each bump has a VSS and a VDD strap a quarter of the mesh pitch either side of its centre on M8
# and on M9, and two of each under its pad, so each supply's bumps meet straps of their own rail
# wherever they sit in the array. A strap's offset is that of its centre line. With 15 bumps a
# rail, straps of 1.6 um every 10 um were estimated to drop 2.1% against the top's 1.7%. Straps of
# 1.8 um every 6 um stay below the 1.805 um width at which the kit asks for two cuts in every via,
# and keep the 1 um spacing of wide metal.
set mesh_width 1.8
set mesh_pitch 6.0
set mesh_x_offset [expr {fmod($bump_x0 - $mesh_pitch / 4 - $core_x0, $mesh_pitch)}]
set mesh_y_offset [expr {fmod($bump_y0 - $mesh_pitch / 4 - $core_y0, $mesh_pitch)}]

# rails and straps for the spine and channels; the M5 and M6 straps stop at the partitions,
# which own those layers
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.256 -pitch 3.6 -offset 1.2
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset $mesh_y_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset $mesh_x_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the default V6 and V8 arrays break the kit's cut spacing, so both get a wider cut pitch
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions, fed at their M6 pins by the M7 straps that cross them
define_pdn_grid -name partition -macro -cells dmc_channel -voltage_domains CORE
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMs, whose M4 supply bars meet straps five times as dense as the core's, as in the partition
define_pdn_grid -name sram -macro -cells {fakeregfile_128x64 fakeram7_256x32} -voltage_domains CORE \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

puts [format "bumps: %d x %d at x = %.3f + %g i, y = %.3f + %g j, VSS where i + j is even" \
  $columns $rows $bump_x0 $pitch $bump_y0 $pitch]
