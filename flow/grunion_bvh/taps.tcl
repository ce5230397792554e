source $::env(PROJECT_ROOT)/flow/grunion_bvh/load.tcl
source $::env(PROJECT_ROOT)/flow/grunion_bvh/htree.tcl

read_cell_libs $platform $corner
read_liberty $abstract_dir/bvh_bank_${corner}.lib
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set_top_rc $platform

# Extracted wires where they exist, else placement estimates with the clock on M5.
# The report stops where any driver is left without parasitics, since its arrivals would then be too early.
if {[info exists ::env(SPEF)]} {
  read_top_spef $::env(SPEF)
  if {[unannotated_drivers] > 0} {
    error "the tap report needs parasitics on every net"
  }
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

write_tap_report $::env(OUTPUT) $corner [read_bank_insertion $::env(BANK_INSERTION)]
