source $::env(PROJECT_ROOT)/flow/grunion_bvh/load.tcl

load_stage $::env(INPUT) $platform $abstract_dir $corner

# The func SDC holds scan_en and test_mode low, which makes repair skip their nets. Shift still needs those nets
# buffered, so they switch until the electrical repair is done. Without an input delay they are repaired for
# slew, load and fanout only, and timing repair sees them held low again.
unset_case_analysis [get_ports {scan_en test_mode}]

# SPINE GEOMETRY
# Taken from the placed partitions, so the fences follow any change of outline.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}
set south_west [[$block findInst u_bank2] getBBox]
set north_west [[$block findInst u_bank0] getBBox]
set spine_x0 [microns [$south_west xMax]]
set spine_x1 [microns [[[$block findInst u_bank3] getBBox] xMin]]
set axis [expr {($spine_x0 + $spine_x1) / 2}]
set foot [microns [$south_west yMin]]
set north_y [microns [$north_west yMin]]
set north_top [microns [$north_west yMax]]
set core [$block getCoreArea]
set core_y0 [microns [$core yMin]]
set core_y1 [microns [$core yMax]]
set quarter [expr {($north_top - $north_y) / 4}]

source $::env(PROJECT_ROOT)/flow/grunion_bvh/corridors.tcl

# SPINE REGIONS
# Foot, hub and head are fenced for global placement only. The fences come off before repair and legalization,
# so repeaters and resized cells are free to sit anywhere. The gaps between the fences take the top's own
# glue and the repeaters of the north-south buses.
#
# HUB_FENCE selects the hub's place. With "clear", the default, the hub stands between the south partitions'
# response pins and the channel, y 99.9 to 226.8 um, and the foot ends at the top of those pins, so that the band
# where the north partitions' 1,536 response pins enter the spine on M4 and turn south (y 239 to 314 um) holds no
# fenced cell. With "pins" the hub spans y 150.7 to 313.7 um, across the channel and that band, as up to run
# top-64, where the router's second pass left 9,080 markers in the band y 160 to 280 um; with "clear" it left 3,623
# between y 120 and 227 and 31 in the pins' band (run top-65).
set hub_fence [expr {[info exists ::env(HUB_FENCE)] ? $::env(HUB_FENCE) : "clear"}]
set south_top [microns [$south_west yMax]]
switch -- $hub_fence {
  pins {
    set foot_top [expr {$foot + 2 * $quarter}]
    set hub_box [list $spine_x0 [expr {$foot + 2.5 * $quarter}] $spine_x1 [expr {$north_y + 1.5 * $quarter}]]
  }
  clear {
    set foot_top [expr {$foot + 1.5 * $quarter}]
    set hub_box [list $spine_x0 $foot_top $spine_x1 $south_top]
  }
  default {
    error "HUB_FENCE is $hub_fence, not pins or clear"
  }
}
set regions [dict create \
  foot   [list [list $spine_x0 $core_y0 $spine_x1 $foot_top]] \
  hub    [list $hub_box] \
  head   [list [list $spine_x0 [expr {$north_y + 2 * $quarter}] $spine_x1 $north_top] \
               [list [expr {$axis - 60}] $north_top [expr {$axis + 60}] $core_y1]]]

# The response ports stay whole in the spine between the south partitions' response pins, select and register
# together. In the synthesized netlist only the first gate of each bit, which pairs the two south banks, is free of
# rsp_ready. Moving the rest of a bit to its pin carries three wires a bit (two north banks and the south pair)
# into the foot instead of the register's one. The request queues and the core reset synchronizer join them,
# since their pins and the traversal handshakes are at the axis. Each edge's copy of the core reset, which gates
# that edge's handshake outputs, joins its edge; left free, the south copy went to the die's east edge in the
# channel and its paths to the traversal handshake outputs missed by 278 ps after the tree (run top-71).
set members [dict create \
  foot   {u_port_in*/* u_rsp_port*/* u_core_reset/* u_south_reset/*} \
  hub    {u_lookup/* u_treelet_table/* u_park_table/* u_issue/* u_replay_queue*/* u_core_ctrl/*} \
  head   {u_refill_ctrl/* u_fill_steer/* u_apb_regs/* u_cdc_handshake/* u_apb_reset/* u_north_reset/*}]

# The foot cells that drive output pins get OUTPUT_PADDING sites on each side. The node outputs' inverters of the
# west port packed against the spine's edge at the top of the foot strip (x 94 to 97 um, y 16 to 20 um), where the
# node wires leave the spine under the partition, and 22 of the router's last 31 markers stayed there (run top-70).
# Taken out of the fence instead, they went to their pins, and the far node bits' output paths lost about 50 ps
# at global route (first trial of run top-71), since the register then drove the whole wire through small
# repeaters.
set output_padding [expr {[info exists ::env(OUTPUT_PADDING)] ? $::env(OUTPUT_PADDING) : 2}]
proc drives_port {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} {
      return 1
    }
  }
  return 0
}

set block_insts [$block getInsts]
set fenced [dict create]
set padded_outputs 0
dict for {name boxes} $regions {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  }
  set group [odb::dbGroup_create $region $name]
  set count 0
  set area 0.0
  foreach inst $block_insts {
    set inst_name [$inst getName]
    if {[dict exists $fenced $inst_name]} continue
    foreach pattern [dict get $members $name] {
      if {[string match $pattern $inst_name]} {
        if {$name eq "foot" && $output_padding > 0 && [drives_port $inst]} {
          dpl::set_padding_inst $inst $output_padding $output_padding
          incr padded_outputs
        }
        $group addInst $inst
        dict set fenced $inst_name 1
        incr count
        set area [expr {$area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
        break
      }
    }
  }
  if {$count == 0} {
    error "region $name matched no cells"
  }
  set box_area 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set box_area [expr {$box_area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  puts [format "REGION %s %d cells, %.1f um2 in %.1f um2, %s" $name $count [expr {$area / $dbu / $dbu}] \
    $box_area $boxes]
}
puts "PADDING $output_padding sites on $padded_outputs foot cells that drive output pins"

# STACK COLUMNS
# The two M9 straps nearest the spine's axis stand 5.4 um either side of it and drop stacked vias to the rails
# through M2 to M8 in every row. The response select packs between them, and 16 of the router's last 18 markers
# of run top-71 were signal wires on M2 and M3 that met those stacks (x 121.1 and 132.0 um, y 64 to 96 um). A
# placement blockage STACK_KEEPOUT um wide (default 1.08, twenty sites) along each of the two columns over the
# foot region's height keeps cell pins out from under the stacks, so that their access runs on free tracks.
set stack_keepout [expr {[info exists ::env(STACK_KEEPOUT)] ? $::env(STACK_KEEPOUT) : 1.08}]
if {$stack_keepout > 0} {
  set m9 [[ord::get_db_tech] findLayer M9]
  set columns {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $m9 || [$box getDY] < [$box getDX]} continue
        set centre [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        if {abs($centre - $axis) < 6.0 && [lsearch -real $columns $centre] < 0} {
          lappend columns $centre
        }
      }
    }
  }
  if {[llength $columns] != 2} {
    error "expected the two M9 straps nearest the axis, found [llength $columns] at $columns"
  }
  # The tap cells stand on the same columns, so the keep-out is cut around them row by row: a fixed cell inside a
  # blockage fails the placement check.
  set fixed_boxes {}
  foreach inst $block_insts {
    if {![$inst isFixed]} continue
    set box [$inst getBBox]
    if {[microns [$box xMax]] < $axis - 7.0 || [microns [$box xMin]] > $axis + 7.0} continue
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach centre $columns {
    set x0 [expr {round(($centre - $stack_keepout / 2) * $dbu)}]
    set x1 [expr {round(($centre + $stack_keepout / 2) * $dbu)}]
    set pieces 0
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] < round($core_y0 * $dbu) || [$box yMax] > round($foot_top * $dbu)} continue
      if {[$box xMax] <= $x0 || [$box xMin] >= $x1} continue
      set spans [list [list $x0 $x1]]
      foreach fixed $fixed_boxes {
        lassign $fixed fx0 fy0 fx1 fy1
        if {$fy1 <= [$box yMin] || $fy0 >= [$box yMax] || $fx1 <= $x0 || $fx0 >= $x1} continue
        set cut {}
        foreach span $spans {
          lassign $span a b
          if {$fx0 > $a} { lappend cut [list $a [expr {min($b, $fx0)}]] }
          if {$fx1 < $b} { lappend cut [list [expr {max($a, $fx1)}] $b] }
        }
        set spans $cut
      }
      foreach span $spans {
        lassign $span a b
        if {$b > $a} {
          odb::dbBlockage_create $block $a [$box yMin] $b [$box yMax]
          incr pieces
        }
      }
    }
    puts [format "STACK KEEPOUT %.2f um at x %.3f um, y %.3f to %.3f um, %d pieces" $stack_keepout $centre \
      $core_y0 $foot_top $pieces]
  }
}

# FOOT PADDING
# The response select packs at the placement density between the south partitions' response pins, and after two
# router passes its own nets held most of the markers there (run top-65: 5,511 in y 40 to 100 um, M2 end-of-line
# keep-out first). FOOT_PADDING sites on each side of every fenced foot cell spread it, for global and detailed
# placement alike.
set foot_padding [expr {[info exists ::env(FOOT_PADDING)] ? $::env(FOOT_PADDING) : 0}]
if {$foot_padding > 0} {
  set padded 0
  foreach inst [[$block findGroup foot] getInsts] {
    dpl::set_padding_inst $inst $foot_padding $foot_padding
    incr padded
  }
  puts "PADDING $foot_padding sites on $padded foot cells"
}

# GLOBAL PLACEMENT
# Timing-driven placement buffers the long spine nets inside the placer, and those buffers belong to no fence,
# which made the placement diverge. Repair follows once the fences are gone. The fenced cells fill about a third
# of their regions, so the density target sets how tightly they pack. At 0.6 the response select packed into
# the height of the south partitions' response pins, where every bit's wires from both sides cross the spine and
# the supply via columns already take about a third of the horizontal tracks.
global_placement -density 0.45

foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# READY TREES
source $::env(PROJECT_ROOT)/flow/grunion_bvh/ready_tree.tcl

# REPAIR AND LEGALIZATION
# Every port that switches gets its own buffer next to the pin. A transition limit well under the library's
# makes repair split the high-fanout selects of the response ports and the long wires from their registers.
estimate_parasitics -placement
buffer_ports -inputs -outputs

# The ready ports' own buffers drive the 55 um from the pins at the south edge to the selects at the trees' roots.
# Sized by repair as BUFx3, they took 31 ps of the ready path (trial top-75b); a BUFx12f in SLVT is kept there.
foreach port {tu0_rsp_ready tu1_rsp_ready} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    $inst swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
    $inst setDoNotTouch 1
  }
}
set_max_transition 120 [current_design]
repair_design
detailed_placement
write_db $::env(REPAIRED)
set_case_analysis 0 [get_ports {scan_en test_mode}]

# TIMING REPAIR
# Bounded in passes, so that a logic depth the spine's RTL cannot meet shows in the reports instead of a run
# that does not end.
repair_timing -setup -skip_pin_swap -skip_last_gasp -repair_tns 0 -max_passes 4

# The lookup stage stays far beyond the period until its RTL gains a register, and it holds the repair on its
# own endpoints. A second pass sets the paths through the lookup and the tag table aside in this session only,
# so that the port and partition paths are repaired too, and then restores them.
set lookup_cells [get_cells -hierarchical {u_lookup/* u_treelet_table/*}]
set_false_path -setup -through $lookup_cells
repair_timing -setup -skip_pin_swap -skip_last_gasp -repair_tns 100 -max_passes 4
unset_path_exceptions -setup -through $lookup_cells

# Timing repair removes buffers on paths it speeds up, so the electrical repair runs once more.
repair_design
detailed_placement
check_placement -verbose
write_db $::env(OUTPUT)
