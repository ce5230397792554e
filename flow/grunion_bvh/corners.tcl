source $::env(PROJECT_ROOT)/flow/grunion_bvh/load.tcl

# Both corners in one session from the clock tree on, so that repair sees setup at SS and hold at FF. Standard
# cells come first, which makes ps and fF the units.
proc read_both_corners {platform abstract_dir} {
  define_corners SS FF
  foreach corner {SS FF} {
    foreach vt {LVT RVT SLVT} {
      foreach group {AO INVBUF OA SIMPLE SEQ} {
        foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] {
          read_liberty -corner $corner $lib
        }
      }
    }
    read_liberty -corner $corner $abstract_dir/bvh_bank_${corner}.lib
  }
}

# The SDC counts port budgets from the register nearest the mean clock arrival, which exists only once the tree
# is built. It is read after the clock wires have parasitics, as sign-off reads it after extraction. Read before
# them, the choice fell on a register about 50 ps earlier at SS than sign-off's (run top-70), so repair saw the
# ports' inputs that much looser and their outputs that much tighter than sign-off did.
proc read_top_constraints {platform} {
  set_top_rc $platform

  # The platform's script sets clock wires to 51 ohm/um. The leaf trees route on M4 and M5 and the H-tree higher,
  # so placement estimates take M5 for clock wires.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement

  set ::clock_tree_built 1
  read_sdc $::env(TOP_SDC)
  set_propagated_clock [all_clocks]
  top_dont_use
}

# Worst setup slack into the response registers from the ready inputs, and from them to the node outputs. A search
# frees the paths of the one before, so each slack is read at once.
proc report_response_ports {} {
  set slacks {}
  foreach {side ports} {-from {tu0_rsp_ready tu1_rsp_ready} -to {tu*_rsp_node* tu*_rsp_tag* tu*_rsp_valid}} {
    set path [lindex [find_timing_paths $side [get_ports $ports] -path_delay max] 0]
    if {$path eq ""} {
      error "no timed path $side $ports"
    }
    lappend slacks [get_property $path slack]
  }
  puts [format "RESPONSE PORTS ready inputs %.1f ps, node outputs %.1f ps" {*}$slacks]
}

proc open_route_stage {db_file platform abstract_dir} {
  read_both_corners $platform $abstract_dir
  read_db $db_file
  read_top_constraints $platform
}

# Cells without taps, fillers and partitions, with their area and threshold shares.
proc report_cell_counts {} {
  set cells 0
  set area 0.0
  set hold_area 0.0
  set flavors {R 0 L 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
    set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set area [expr {$area + $cell_area}]
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $cell_area}]
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
      dict incr flavors $flavor
    }
  }
  puts [format "cells %d, cell area %.1f um2, hold buffers %.1f um2 (%.1f%%)" $cells $area $hold_area \
    [expr {100.0 * $hold_area / $area}]]
  dict for {flavor count} $flavors {
    puts [format "  %sVT %d (%.1f%%)" $flavor $count [expr {100.0 * $count / $cells}]]
  }
}

proc report_stage {report} {
  tee -file $report {report_design_area}
  tee -append -file $report {report_cell_counts}
  tee -append -file $report {report_worst_slack -max -digits 1}
  tee -append -file $report {report_tns -max -digits 1}
  tee -append -file $report {report_worst_slack -min -digits 1}
  foreach corner {SS FF} {
    tee -append -file $report "report_checks -path_delay min_max -scenes $corner -format slack_only -digits 1"
  }
  tee -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  tee -append -file $report {report_checks -path_delay max -group_path_count 5 -format end -digits 1}
  tee -append -file $report {report_checks -path_delay min -group_path_count 5 -format end -digits 1}
  tee -append -file $report {report_checks -path_delay max -fields {slew cap fanout} -digits 1}
}
