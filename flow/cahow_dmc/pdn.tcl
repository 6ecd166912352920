add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# bump array: each supply's bumps one pitch apart both ways, the other supply's half a pitch
# off in x and y, centred on the die
set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
set die_height [ord::dbu_to_microns [[$block getDieArea] dy]]
set core_x0 [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set core_y0 [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set pitch $::env(BUMP_PITCH)
set half [expr {$pitch / 2.0}]
set columns [expr {int(($die_width - 4) / $half)}]
set rows [expr {int(($die_height - 4) / $half)}]
set bump_x0 [expr {($die_width - $columns * $half) / 2}]
set bump_y0 [expr {($die_height - $rows * $half) / 2}]
# M7 to M9 have 0.4 ohm a square, and at one 1.6 um strap a rail per bump pitch on M8 and M9 and
# 0.544 um straps 10.8 um apart on M7 the top dropped 4.7% against 1.7%. M8 and M9 allow 2 um at
# most and M7 0.544 um, so the straps are made denser instead: M8 and M9 every 10 um, which keeps
# each bump over a strap of its own rail, and M7 every 3.6 um.
set mesh_width 1.6
set mesh_pitch 10.0

# rails and straps for the spine and channels; the M5 and M6 straps stop at the partitions,
# which own those layers
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.256 -pitch 3.6 -offset 1.2
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset [expr {$bump_y0 - $core_y0 - $mesh_width / 2}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset [expr {$bump_x0 - $core_x0 - $mesh_width / 2}]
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

puts [format "bumps: VSS at x = %.2f + %d k, y = %.2f + %d k; VDD half a pitch further in both" \
  $bump_x0 $pitch $bump_y0 $pitch]
