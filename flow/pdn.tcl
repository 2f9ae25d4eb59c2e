# Eresma-RMP power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the bank columns
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend columns [expr {[lindex [$inst getLocation] 0] / double($dbu)}]
  }
}
set columns [lsort -real -unique $columns]
set column_pitch [expr {[lindex $columns 1] - [lindex $columns 0]}]
puts "pdn: [llength $columns] bank columns, pitch $column_pitch um"

# Rails
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_connect -grid core -layers {M1 M2}

# M9 straps
# Two VDD/VSS pairs per column pitch, one of them over each bank (VDD 1.5 um and VSS 5.5 um from
# its west edge) so that the banks' M4 supply pins reach the grid by straight via stacks.
set strap_pitch [expr {$column_pitch / 2}]
set strap_offset [expr {fmod([lindex $columns 0] + 1.5 - $core_x0, $strap_pitch)}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch $strap_pitch -offset $strap_offset -starts_with POWER

# M8 straps
# M8 runs parallel to the rails, so it forms a grid of its own. In the rail grid pdngen would try
# to join every rail to M8 and fail (PDN-0179).
define_pdn_grid -name upper -voltage_domains CORE
add_pdn_stripe -grid upper -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0 -starts_with POWER

# Via stacks
# A full-width stack under every 1.6 um strap would close the M3, M5 and M7 tracks below it, so
# the rail stacks are two cuts wide. Cuts keep a 0.114 um pitch, which the V6 and V8 spacing
# rules need (pdngen's default V6 array is too dense for the deck).
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch {0.114 0.114}
add_pdn_connect -grid upper -layers {M8 M9} -cut_pitch {0.114 0.114}

# Bank supply pins
define_pdn_grid -name banks -macro -cells fakeregfile_64x64 -voltage_domains CORE -grid_over_boundary \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid banks -layers {M4 M9} -max_columns 4 -cut_pitch {0.114 0.114}
