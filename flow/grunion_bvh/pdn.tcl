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
# M3, M5 and M7. The straps stand so that the spine's axis lies half-way between two of them, 5.4 um from each:
# the response select of both traversal ports packs at the axis, and with a strap 1.08 um east of it (offset
# 5.4 um from the core, run top-69) 126 of the router's 136 markers after 16 passes lay beside that strap's stack
# column, at x 125.5 to 129.6 um, y 85 to 97 um. floorplan.tcl keeps the edge pins off the same centres.
set core [$block getCoreArea]
set spine_axis [expr {([[[$block findInst u_bank2] getBBox] xMax] + [[[$block findInst u_bank3] getBBox] xMin]) \
  / 2.0 / $dbu}]
set strap_offset [expr {fmod($spine_axis - 5.4 - [$core xMin] / double($dbu), 10.8)}]
puts [format "TOP GRID M9 straps from %.3f um inside the core, spine axis at %.3f um" $strap_offset $spine_axis]
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset $strap_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M9} -cut_pitch 0.114 -max_columns 2

# PARTITION GRID
# M8 straps over each partition feed its M5 straps every 5.4 um per supply along both macro rows. pdngen leaves
# the stacks out of the corridors. M8 stays off the spine, where its parallel run over the rails left them
# unconnected, and carries no signals (the top routes M2 to M7). At 10.8 um per supply (run top-69) the grid's
# worst node was a partition's terminal (9.44% VDD, 7.08% VSS), fed through the five-cut stacks at the two
# crossings 3.5 and 7 um from it; twice the crossings halve the cuts' share of that path and its M5 length.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells bvh_bank -orient {R0 MY}
add_pdn_stripe -grid banks -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.7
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
