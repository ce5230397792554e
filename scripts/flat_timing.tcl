# INPUTS
set platform $::env(FLOW_HOME)/platforms/asap7
set report_dir $::env(FLAT_REPORTS)
file mkdir $report_dir

# The platform's cell libraries of one corner in every threshold flavor. The kit holds a later SIMPLE library
# at FF beside the one the platform names, so the names are given in full.
proc cell_libraries {platform corner} {
  set libraries {}
  foreach vt {LVT RVT SLVT} {
    foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
        OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
        SEQ_${vt}_${corner}_nldm_220123.lib] {
      lappend libraries $platform/lib/NLDM/asap7sc7p5t_$name
    }
  }
  return $libraries
}

# PLACED TOP
# Run by openroad: the placed top has no netlist or SPEF of its own, so both are written here from its database.
# The parasitics are the placer's wire estimate, and the output says so.
if {[info exists ::env(FLAT_PLACED_ODB)]} {
  foreach lib [cell_libraries $platform SS] {
    read_liberty $lib
  }
  read_liberty $::env(FLAT_BANK_ABSTRACT_LIB)
  read_db $::env(FLAT_PLACED_ODB)
  source $platform/setRC.tcl

  # The platform's clock wire estimate of 51 ohm/um is that of thin wires. The top's tree is built and timed on
  # M5, so the estimate takes M5's resistance for clock nets.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $::env(FLAT_TOP_SPEF)
  write_verilog -remove_cells {TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_L} $::env(FLAT_TOP_NETLIST)
  exit
}

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set top_parasitics $::env(FLAT_TOP_PARASITICS)
set top_clock $::env(FLAT_TOP_CLOCK)
set banks {u_bank0 u_bank1 u_bank2 u_bank3}

# LIBRARIES
# SS times setup and FF hold, each in a session of its own. The SRAM has one view, so figures through it are
# estimates. The kit's cell libraries put timing groups on output pins, which OpenSTA reports on every read.
suppress_msg 1212
foreach lib [cell_libraries $platform $corner] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# NETLISTS
read_verilog $::env(FLAT_BANK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design grunion_bvh

# PARASITICS
read_spef $::env(FLAT_TOP_SPEF)
foreach bank $banks {
  read_spef -path $bank $::env(FLAT_BANK_SPEF)
}

# CONSTRAINTS
# With clock_tree_built set, the SDC's port budgets count from the mean register arrival of the propagated
# clocks. The SRAM derate is the partition's own, which the top's SDC has no reason to carry.
proc read_constraints {sdc tree_built} {
  set ::clock_tree_built $tree_built
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]
}

# REGISTER CLOCK PINS
# Flops of clk only: the SRAM clock pins, the clock gates and the APB domain are left out of insertion and skew.
proc register_clock_pins {} {
  set spine {}
  set partition {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    if {[string match u_bank* [get_full_name $pin]]} {
      lappend partition $pin
    } else {
      lappend spine $pin
    }
  }
  return [list $spine $partition]
}

proc arrival_range {pins side} {
  set values {}
  foreach pin $pins {
    set value [get_property $pin arrival_${side}_rise]
    if {[string is double -strict $value] && abs($value) < 1e20} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    return {}
  }
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [lindex $sorted 0] $mean [lindex $sorted end] [llength $values]]
}

# TOP CLOCK BEFORE ITS TREE
# On the placed top every clock source and clock gate drives its sinks on one unbuffered net, which times at
# tens of nanoseconds. Those nets and gates then get an assigned delay and slew as a built tree would give them:
# the partitions' clock pins at zero, and every spine register, gated or not, at the partitions' mean insertion,
# which is the balance the top's tree is built to. The slew of 40 ps is that of a tap built under the clock slew
# limit. The SDC is read a second time afterwards, so that the port budgets count from the assigned arrivals.
set tap_slew 40.0

# Returns the spine's sinks of a clock net as {driver pin} pairs, passing through clock gates with a zero delay.
proc assign_spine_clock {driver net} {
  set sinks {}
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {$master eq "bvh_bank"} {
      continue
    }
    set_assigned_transition -rise -fall $::tap_slew $pin
    set_assigned_delay -net -from $driver -to $pin -rise -fall 0.0
    if {[string match ICG* $master]} {
      set name [get_full_name $cell]
      set_assigned_delay -cell -from $pin -to [get_pins $name/GCLK] -rise -fall 0.0
      lappend sinks [list $driver $pin]
      set sinks [concat $sinks [assign_spine_clock [get_pins $name/GCLK] [get_nets -of_objects [get_pins $name/GCLK]]]]
    } else {
      lappend sinks [list $driver $pin]
    }
  }
  return $sinks
}

if {$top_clock eq "ideal"} {
  read_constraints $::env(FLAT_SDC) 0
  lassign [register_clock_pins] spine_clock_pins bank_clock_pins
  set spine_sinks {}
  set bank_sinks 0
  foreach source {clk pclk} {
    set port [get_ports $source]
    set spine_sinks [concat $spine_sinks [assign_spine_clock $port [get_nets $source]]]
    foreach bank $banks {
      foreach pin [get_pins -quiet -of_objects [get_nets -quiet $bank/$source] -filter "direction==input"] {
        set_assigned_delay -net -from $port -to $pin -rise -fall 0.0
        set_assigned_transition -rise -fall $tap_slew $pin
        incr bank_sinks
      }
    }
  }
  lassign [arrival_range $bank_clock_pins max] low bank_late
  lassign [arrival_range $bank_clock_pins min] low bank_early
  set spine_latency [expr {($bank_late + $bank_early) / 2.0}]
  foreach sink $spine_sinks {
    lassign $sink driver pin
    if {[get_full_name $driver] eq "clk"} {
      set_assigned_delay -net -from $driver -to $pin -rise -fall $spine_latency
    }
  }
  puts "ideal top clock: [llength $spine_sinks] spine sinks, clk at [format %.1f $spine_latency] ps, $bank_sinks partition sinks at 0"
}

read_constraints $::env(FLAT_SDC) 1
lassign [register_clock_pins] spine_clock_pins bank_clock_pins

# BOUNDARY PINS
set bank_inputs {}
set bank_outputs {}
foreach bank $banks {
  dict set own_inputs $bank {}
  dict set own_outputs $bank {}
  foreach pin [get_pins $bank/*] {
    set name [get_full_name $pin]
    if {[string match */clk $name]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend bank_inputs $pin
      dict lappend own_inputs $bank $pin
    } else {
      lappend bank_outputs $pin
      dict lappend own_outputs $bank $pin
    }
  }
}

# REPORT
set label [string tolower ${corner}_${mode}]
set summary [open $report_dir/flat_$label.rpt.part w]
set paths_file $report_dir/flat_${label}_paths.rpt
file delete $paths_file

proc report_line {channel args} {
  puts $channel [join $args " "]
}

proc slack_text {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return none
  }
  return [format %.1f $value]
}

# Worst path of a group, as "slack startpoint endpoint", or "none" where no path exists.
proc worst_path {side args} {
  set ends [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return none
  }
  set end [lindex $ends 0]
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [get_property $end endpoint]]
  return "[slack_text [get_property $end slack]] $start $finish"
}

report_line $summary FLAT corner $corner mode $mode
report_line $summary PARASITICS top $top_parasitics partition extracted
report_line $summary TOP_CLOCK $top_clock
report_line $summary SRAM_VIEW typical estimate

# Drivers without parasitics only count where their net has a load. Unconnected outputs, such as the tree's
# dummy loads and unread SRAM bits, have no net, and the look-up's warning for them is silenced.
suppress_msg 101
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set loaded 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]} {
    incr loaded
    puts "unannotated driver with loads: $name"
  }
}
unsuppress_msg 101
report_line $summary UNANNOTATED_LOADED_DRIVERS $loaded

# Registers of either clock that no clock edge reaches
set unclocked 0
foreach pin [all_registers -clock_pins] {
  if {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]
      && ![llength [arrival_range [list $pin] max]]} {
    incr unclocked
  }
}
report_line $summary UNCLOCKED_REGISTERS $unclocked

report_line $summary SECTION summary
report_line $summary setup_wns_ps [slack_text [worst_slack -max]]
report_line $summary setup_tns_ps [slack_text [total_negative_slack -max]]
report_line $summary hold_wns_ps [slack_text [worst_slack -min]]
report_line $summary hold_tns_ps [slack_text [total_negative_slack -min]]

# Crossings between registers of both levels, and from or to the top's ports through the spine, which the scan
# chains make.
set spine_registers [get_cells -of_objects $spine_clock_pins]
report_line $summary SECTION crossing
foreach side {max min} check {setup hold} {
  report_line $summary spine_to_partition $check [worst_path $side -from $spine_registers -through $bank_inputs]
  report_line $summary partition_to_spine $check [worst_path $side -through $bank_outputs -to $spine_registers]
  report_line $summary port_to_partition $check [worst_path $side -from [all_inputs] -through $bank_inputs]
  report_line $summary partition_to_port $check [worst_path $side -through $bank_outputs -to [all_outputs]]
}

# The same crossings for each copy, since the east pair is the partition mirrored about Y
report_line $summary SECTION partition
foreach bank $banks {
  foreach side {max min} check {setup hold} {
    report_line $summary $bank spine_to_partition $check \
      [worst_path $side -from $spine_registers -through [dict get $own_inputs $bank]]
    report_line $summary $bank partition_to_spine $check \
      [worst_path $side -through [dict get $own_outputs $bank] -to $spine_registers]
  }
}

report_line $summary SECTION clock
foreach side {max min} {
  foreach {level pins} [list spine $spine_clock_pins partition $bank_clock_pins] {
    lassign [arrival_range $pins $side] low mean high count
    report_line $summary insertion $level $side [format "%.1f %.1f %.1f %d" $low $mean $high $count]
  }
}
set taps {}
foreach bank $banks {
  lassign [arrival_range [get_pins -of_objects [get_nets $bank/clk] -filter "direction==input"] max] low mean high
  report_line $summary tap $bank max [format %.1f $low]
  lappend taps $low
}
report_line $summary tap spread_ps [format %.1f [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]]
lassign [arrival_range $spine_clock_pins max] spine_low spine_mean spine_high
lassign [arrival_range $bank_clock_pins max] bank_low bank_mean bank_high
report_line $summary skew boundary_mean_ps [format %.1f [expr {$bank_mean - $spine_mean}]]
report_line $summary skew boundary_max_ps [format %.1f [expr {max($bank_high - $spine_low, $spine_high - $bank_low)}]]
report_line $summary END
close $summary

# PATHS
sta::redirect_file_begin $paths_file
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
foreach side {max min} {
  report_checks -path_delay $side -from $spine_registers -through $bank_inputs -group_path_count 3 \
    -format full_clock_expanded -digits 1
  report_checks -path_delay $side -through $bank_outputs -to $spine_registers -group_path_count 3 \
    -format full_clock_expanded -digits 1
}
sta::redirect_file_end

file rename -force $report_dir/flat_$label.rpt.part $report_dir/flat_$label.rpt
