source $::env(PROJECT_ROOT)/flow/grunion_bvh/load.tcl

read_db $::env(INPUT)

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# RESPONSE CORRIDORS
# The north partitions' responses that do not fit in the spine run on M7 over the spine side of each south
# partition. A temporary M6 and M7 obstruction there keeps pdngen from dropping its via stacks into them, and is
# removed once the grid is built.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set corridor_width [expr {round(28.0 * $dbu)}]
set corridors {}
foreach name {u_bank2 u_bank3} {
  set box [[$block findInst $name] getBBox]
  if {[[$block findInst $name] getOrient] eq "R0"} {
    set x0 [expr {[$box xMax] - $corridor_width}]
    set x1 [$box xMax]
  } else {
    set x0 [$box xMin]
    set x1 [expr {[$box xMin] + $corridor_width}]
  }
  foreach layer {M6 M7} {
    lappend corridors [odb::dbObstruction_create $block [$tech findLayer $layer] $x0 [$box yMin] $x1 [$box yMax]]
  }
  puts "CORRIDOR $name M7 from [expr {$x0 / double($dbu)}] to [expr {$x1 / double($dbu)}]"
}

# TOP GRID
# M9 carries the supplies north to south at 21.6 um and holds the supply pins. The spine's rows take stacked
# vias from M9 to M2, at most two cuts wide, so each stack column costs the north-south buses about 0.3 um of
# M3, M5 and M7.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 5.4
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M9} -cut_pitch 0.114 -max_columns 2

# PARTITION GRID
# M8 straps at 10.8 um over each partition feed its M5 straps every 10.8 um along both macro rows. pdngen leaves
# the stacks out of the corridors. M8 stays off the spine, where its parallel run over the rails left them
# unconnected.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells bvh_bank -orient {R0 MY}
add_pdn_stripe -grid banks -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7
# A stack from an M5 strap to a 1.6 um M8 strap lands on M6, a horizontal layer, as one shape as tall as its cut
# column, and M6 may be at most 0.64 um tall (rule M6.W.2: 124 markers at the partitions' spine edges in run
# top-65, whose 14 cuts made it 1.536 um). Five cuts at 0.114 um make it 0.51 um.
add_pdn_connect -grid banks -layers {M5 M8} -cut_pitch 0.114 -max_rows 5
add_pdn_connect -grid banks -layers {M8 M9} -cut_pitch 0.114

pdngen

foreach obstruction $corridors {
  odb::dbObstruction_destroy $obstruction
}

check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(OUTPUT)
