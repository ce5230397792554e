source $::env(PROJECT_ROOT)/flow/grunion_bvh/corners.tcl

open_route_stage $::env(INPUT) $platform $abstract_dir
set build $::env(BUILD)
set block [ord::get_db_block]

# NAMES
# The tree stages name a buffer's output net after the buffer, which leaves a SPEF reader unable to tell the net's
# nodes from the buffer's pins.
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
  }
}

# EXTRACTED TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_top_spef $build/6_swap_before.spef
read_top_spef $build/6_swap_before.spef -corner SS
read_top_spef $build/6_swap_before.spef -corner FF
if {[unannotated_drivers] > 0} {
  error "drivers without parasitics"
}
# Worst slack in ps
# Worst slack in ps, from a path search, which brings the timing up to date after the swaps
proc worst_slack {min_max} {
  set path [lindex [find_timing_paths -path_delay $min_max -sort_by_slack] 0]
  if {$path eq ""} {
    error "no timed path for $min_max"
  }
  return [get_property $path slack]
}

set setup_before [worst_slack max]
set hold_before [worst_slack min]
puts [format "SWAP before: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# Worst setup slack and failing endpoints by the start and end registers' buses
proc report_misses {when} {
  set worst [dict create]
  set count [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set from [regsub {\[\d+\].*$} [get_full_name [get_property $path startpoint]] ""]
    set to [regsub {\[\d+\].*$} [get_full_name [get_property $path endpoint]] ""]
    set key "$from -> $to"
    set slack [get_property $path slack]
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
      dict set worst $key $slack
    }
    dict incr count $key
  }
  foreach {key slack} [lsort -stride 2 -index 1 -real $worst] {
    puts [format "SWAP %s %7.1f ps %5d endpoints  %s" $when $slack [dict get $count $key] $key]
  }
}
report_misses before

# THRESHOLD SWAP
# Cells on paths that miss setup at SS take the SLVT master of their own size. The kit's LVT, RVT and SLVT masters
# differ only in their implant layers, so the routed wires stay as they are. A cell is swapped only where the FF
# hold slack at its pins leaves hold_guard, and a round whose swaps bring hold at FF below the lower of
# hold_floor and the slack before the stage is taken back on the failing hold paths.
set setup_target 10.0
set hold_guard 12.0
set hold_floor [expr {min($hold_before, 5.0)}]
set rounds 8

# The master of the same size in another flavor (R, L or SL), or nothing
proc flavor_twin {master flavor} {
  if {![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $master -> base own]} {
    return ""
  }
  if {$own eq $flavor} {
    return ""
  }
  # A master that the tools must not choose, such as a scan flop, keeps its own size in the other flavor.
  set twin ${base}_ASAP7_75t_$flavor
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $twin] && ![string match $pattern $master]} {
      return ""
    }
  }
  if {[llength [get_lib_cells -quiet */$twin]] == 0} {
    return ""
  }
  return $twin
}

# A hold buffer takes a swap like any other cell, under the same guard on its FF hold slack: in top-88 the hold
# buffer hold1422 (BUFx2 in RVT, 34 ps at SS) on the ready path into u_rsp_port0/rsp_valid kept 41.5 ps of hold
# slack at FF on extracted wires, and flat timing missed that path by 1.3 ps at SS.
proc swappable {inst} {
  set name [$inst getName]
  if {[$inst isDoNotTouch] || [string match clk* $name]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        return 0
      }
    }
  }
  return 1
}

# Worst hold slack at the cell's pins, inputs included, so that a flop's own check counts
proc hold_slack {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell] {
    if {[llength [get_nets -quiet -of_objects $pin]] == 0} continue
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Worst setup slack at the cell's pins
proc setup_slack {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell] {
    if {[llength [get_nets -quiet -of_objects $pin]] == 0} continue
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set swapped [dict create]
set objects [dict create]

# CLOCK TRIM
# The clock tree stage balances the taken flags' tap TAKEN_SKEW after the response group on placement estimates. In
# run top-86 they came 41 ps after it on extraction: 485.8 ps at SS, the latest register of the tap report (skew
# 102.2 ps against 100 ps), and 52.8 ps after the mean arrival of the port registers, where sign-off allows 5% of the
# period (47.2 ps). The buffers of the delay chain in front of their tap therefore take their SLVT masters, one at a
# time from the tap backwards, like the swaps above (same footprint, wires unchanged), until the flags stand at most
# TAKEN_SKEW after the response group and the tap report's skew at SS is within trim_target, or no longer set by a
# taken flag. The trim comes before the threshold swap, which then takes the ready paths into the flags: in the first
# trial of the trim after the swap (top-87 of the same routed database) those paths kept the RVT gates that repair
# had left them, and flat timing missed them by 8.0 ps. A trim swap that brings hold below trim_hold_floor is taken
# back and ends the trim.
source $::env(PROJECT_ROOT)/flow/grunion_bvh/htree.tcl
set trim_target 95.0
set taken_skew [expr {[info exists ::env(TAKEN_SKEW)] ? $::env(TAKEN_SKEW) : 20.0}]
set bank_ss [read_bank_insertion $build/bank_insertion_SS.txt]
set spine_clock_pins {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  if {![regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
  lappend spine_clock_pins $pin
}
# Skew in ps at SS and the latest register's clock pin, as the tap report counts them
proc tap_skew {pins bank} {
  set taps [lsort -real [lmap name {u_bank0 u_bank1 u_bank2 u_bank3} {get_property [get_pins $name/clk] arrival_max_rise}]]
  set latest ""
  set high -1e9
  set low 1e9
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > $high} {
      set high $arrival
      set latest [get_full_name $pin]
    }
    set low [expr {min($low, $arrival)}]
  }
  set highest [expr {max($high, [lindex $taps end] + [dict get $bank max])}]
  set lowest [expr {min($low, [lindex $taps 0] + [dict get $bank min])}]
  return [list [expr {$highest - $lowest}] $latest]
}
proc tap_mean {block name} {
  set tap [$block findInst $name]
  if {$tap eq "NULL"} {
    error "no tap $name for the clock trim"
  }
  return [lindex [arrival_stats [clock_sinks [[$tap findITerm Y] getNet]]] 1]
}
set trim_hold_floor [expr {min($hold_before, 5.0)}]

set chain {}
foreach inst [$block getInsts] {
  if {[regexp {^clk_delay_response_taken_(\d+)$} [$inst getName] -> index]} {
    lappend chain [list $index [$inst getName]]
  }
}
set chain [lmap entry [lsort -integer -decreasing -index 0 $chain] {lindex $entry 1}]
if {![llength $chain]} {
  error "the taken flags' tap has no delay chain to trim"
}
set trimmed 0
foreach name [concat $chain [list ""]] {
  lassign [tap_skew $spine_clock_pins $bank_ss] skew latest
  set offset [expr {[tap_mean $block clk_tap_response_taken] - [tap_mean $block clk_tap_response]}]
  puts [format "TRIM %d buffers: taken flags %.1f ps after the response group, skew %.1f ps at SS, latest %s" \
    $trimmed $offset $skew $latest]
  if {$offset <= $taken_skew && ($skew <= $trim_target || ![string match *taken_select* $latest])} break
  if {$name eq ""} break
  set cell [get_cells $name]
  set master [get_property $cell ref_name]
  set twin [flavor_twin $master SL]
  if {$twin eq ""} continue
  replace_cell $cell $twin
  set setup [worst_slack max]
  set hold [worst_slack min]
  if {$hold < $trim_hold_floor} {
    replace_cell $cell $master
    puts [format "TRIM %s back to %s: setup %.1f ps, hold %.1f ps" $name $master $setup $hold]
    break
  }
  dict set objects $name $cell
  if {![dict exists $swapped $name]} {
    dict set swapped $name $master
  }
  incr trimmed
  puts [format "TRIM %s to %s: setup %.1f ps, hold %.1f ps" $name $twin $setup $hold]
}

for {set round 1} {$round <= $rounds} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $setup_target]
  if {[llength $paths] == 0} break

  # Cells on the failing paths
  set candidates [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {[llength $cell]} {
        set inst_name [get_full_name $cell]
        dict set objects $inst_name $cell
        dict set candidates $inst_name 1
      }
    }
  }

  # Hold is read for every candidate before the first swap: each swap of a flop changes its clock net's load, and
  # reading slack between swaps then times the whole tree again.
  set chosen {}
  foreach inst_name [dict keys $candidates] {
    set cell [dict get $objects $inst_name]
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || ![swappable $inst]} continue
    set master [[$inst getMaster] getName]
    set twin [flavor_twin $master SL]
    if {$twin eq "" || [hold_slack $cell] < $hold_guard} continue
    lappend chosen [list $inst_name $cell $master $twin]
  }
  set round_swaps {}
  foreach entry $chosen {
    lassign $entry inst_name cell master twin
    replace_cell $cell $twin
    lappend round_swaps $inst_name $master
  }
  if {[llength $round_swaps] == 0} break

  # Swaps of this round on hold paths under the floor go back, worst path first.
  set round_masters [dict create {*}$round_swaps]
  set reverted 0
  while {[worst_slack min] < $hold_floor} {
    set undone 0
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $hold_floor] {
      foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {[llength $cell] == 0} continue
        set inst_name [get_full_name $cell]
        if {[dict exists $round_masters $inst_name]} {
          replace_cell $cell [dict get $round_masters $inst_name]
          dict unset round_masters $inst_name
          incr undone
        }
      }
    }
    if {$undone == 0} {
      error "hold at FF below [format %.1f $hold_floor] ps on paths without a swap of round $round"
    }
    incr reverted $undone
  }
  dict for {inst_name master} $round_masters {
    dict set swapped $inst_name $master
  }
  puts [format "SWAP round %d: %d paths under %.1f ps, %d cells swapped, %d taken back, setup %.1f ps, hold %.1f ps" \
    $round [llength $paths] $setup_target [expr {[llength $round_swaps] / 2}] $reverted \
    [worst_slack max] [worst_slack min]]
  if {[dict size $round_masters] == 0} break
}

# HOLD SWAP
# Cells that drive paths under hold_target at FF go the other way, to RVT, where the SS setup slack at each of their pins
# leaves setup_guard. In the routed database of run top-76 two scan shift paths into the tag table
# missed hold at FF by up to 1.8 ps before any swap.
set hold_target 3.0
set setup_guard 20.0
for {set round 1} {$round <= $rounds} {incr round} {
  set paths [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max $hold_target]
  if {[llength $paths] == 0} break
  set candidates [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_cells -quiet -of_objects $pin]
      if {[llength $cell]} {
        set inst_name [get_full_name $cell]
        dict set objects $inst_name $cell
        dict set candidates $inst_name 1
      }
    }
  }
  set chosen {}
  foreach inst_name [dict keys $candidates] {
    set cell [dict get $objects $inst_name]
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || ![swappable $inst]} continue
    set master [[$inst getMaster] getName]
    set twin [flavor_twin $master R]
    if {$twin eq "" || [setup_slack $cell] < $setup_guard} continue
    lappend chosen [list $inst_name $cell $master $twin]
  }
  if {[llength $chosen] == 0} break
  foreach entry $chosen {
    lassign $entry inst_name cell master twin
    replace_cell $cell $twin
    if {![dict exists $swapped $inst_name]} {
      dict set swapped $inst_name $master
    }
  }
  puts [format "SWAP hold round %d: %d paths under %.1f ps, %d cells to RVT, setup %.1f ps, hold %.1f ps" \
    $round [llength $paths] $hold_target [llength $chosen] [worst_slack max] [worst_slack min]]
}

# SKEW TRIM
# The useful skew of the clock tree stage spends 70 of the clock plan's 100 ps (the fill rows 40 ps early, the
# second hit-buffer entries behind their gate 30 ps late), so the tree's own spread decides the rest. In run top-95
# the tap report read 100.1 ps at SS, from u_fill_steer/bank_fill_row[6] (381.0 ps) to
# u_lookup/g_buffer[0].second_entry[8] (481.1 ps). While the skew is over trim_target, the buffer that drives the
# latest register's clock pin takes its SLVT master, if setup stays at its value before and hold above
# trim_hold_floor. A step that finds no such buffer, or breaks either limit, is taken back and ends the trim. The
# response group is not trimmed: this session's port budgets count from a later reference register than the
# sign-off's (454.3 against 436.7 ps at SS in top-95), so a delay that the stage reads as a gain on the ready inputs
# costs the node outputs as much in sign-off.
set skew_setup [worst_slack max]
for {set step 1} {$step <= 4} {incr step} {
  lassign [tap_skew $spine_clock_pins $bank_ss] skew latest
  puts [format "SKEW TRIM %d: skew %.1f ps at SS, latest %s" $step $skew $latest]
  if {$skew <= $trim_target} break
  set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $latest]] -filter "direction == output"] 0]
  if {$driver eq ""} break
  set cell [get_cells -of_objects $driver]
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  set twin [flavor_twin $master SL]
  if {![string match BUF* $master] || $twin eq ""} break
  replace_cell $cell $twin
  set setup [worst_slack max]
  set hold [worst_slack min]
  if {$setup < $skew_setup || $hold < $trim_hold_floor} {
    replace_cell $cell $master
    puts [format "SKEW TRIM %s back to %s: setup %.1f ps, hold %.1f ps" $name $master $setup $hold]
    break
  }
  dict set objects $name $cell
  if {![dict exists $swapped $name]} {
    dict set swapped $name $master
  }
  puts [format "SKEW TRIM %s to %s: setup %.1f ps, hold %.1f ps" $name $twin $setup $hold]
}

set list [open $build/6_swap_cells.txt w]
dict for {inst_name master} $swapped {
  puts $list "$inst_name $master [[[sta::sta_to_db_inst [dict get $objects $inst_name]] getMaster] getName]"
}
close $list
puts [format "SWAP after: %d cells swapped, setup %.1f ps, hold %.1f ps" [dict size $swapped] \
  [worst_slack max] [worst_slack min]]
# After replace_cell the session's own slack report read -473.9 ps in trial top-74s, where a path search and a new
# session read -67.9 ps, so the stage's report leaves slack to the final stage.
report_misses after
tee -file $build/6_swap.rpt {report_cell_counts}
