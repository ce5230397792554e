source $::env(PROJECT_ROOT)/flow/grunion_bvh/load.tcl

read_db $::env(INPUT)
set build $::env(BUILD)
set block [ord::get_db_block]

# TAPS
# The partition's taps are the kit's LVT master, and the top's well check counts as taps only the masters that the
# top places itself, so every n-well of the four copies read as untapped. The top's taps take the same master. Both
# are 0.108 x 0.27 um with no signal pin, so nothing moves or reroutes.
set partition_tap [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_R"} {
    $inst swapMaster $partition_tap
    incr swapped
  }
}
puts "TAPS $swapped taps take TAPCELL_ASAP7_75t_L"

# PLACEMENT BLOCKAGES
# The keep-out along the supply stacks (place.tcl) has served once the cells are placed. Left in, it keeps the
# fillers out as well, and the rows between the two stack columns then break into n-wells without a tap (run
# top-73: 145 wells at the axis). The routed database's blockages are therefore removed before the fill.
set blockages [$block getBlockages]
set removed [llength $blockages]
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
puts "BLOCKAGES $removed placement blockages removed before the fill"

# FILL
# Plain fillers of each threshold flavor, so that implants stay whole. Decaps placed after routing can break
# spacing to the wires.
set fillers [concat {*}[lmap flavor {L R SL} {list FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor}]]
filler_placement $fillers
check_placement -verbose

# SUPPLIES
# The database keeps no connection rules, so the repair buffers and the fillers added since the grid are tied here.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# NET NAMES
# The tree stages name a buffer's output net after the buffer, which a Verilog netlist does not allow, and which
# leaves a SPEF reader unable to tell the net's nodes from the buffer's pins.
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
  }
}

# Corridor cells and nets of databases placed before the names were cleaned at placement keep the escapes of the
# bus names (corridor_bank_node\_0\__span), which the SPEF reader rejects.
set renamed 0
foreach object [concat [$block getNets] [$block getInsts]] {
  set name [$object getName]
  if {[string match corridor_* $name] && [string first "\\" $name] >= 0} {
    $object rename [string map {"\\" ""} $name]
    incr renamed
  }
}
puts "NAMES $renamed corridor names without escapes"

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $build/6_final.v
save_image -resolution 0.5 $build/reports/6_final.png
