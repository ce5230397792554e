source $::env(PROJECT_ROOT)/flow/grunion_bvh/corners.tcl
source $::env(PROJECT_ROOT)/flow/grunion_bvh/htree.tcl

# The placement is read from its DEF, so that the partitions take the abstract of their routed database.
read_top_lefs $platform $abstract_dir
read_both_corners $platform $abstract_dir
read_def $::env(INPUT_DEF)
read_sdc $::env(TOP_SDC)
set_top_rc $platform
top_dont_use
set block [ord::get_db_block]

# KEPT NETS
# A DEF carries no dont-touch, so the corridor stations, their spans and the ready trees are marked again.
set kept_cells 0
set kept_spans 0
set kept_trees 0
foreach inst [$block getInsts] {
  if {[string match corridor_* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept_cells
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[string match corridor_*_span $name]} {
    $net setDoNotTouch 1
    incr kept_spans
  } elseif {[string match {tu[01]_rsp_ready_tree*} $name]} {
    $net setDoNotTouch 1
    incr kept_trees
  }
}
puts "KEPT $kept_cells corridor cells, $kept_spans corridor spans, $kept_trees ready tree nets"
if {$kept_cells != 2 * $kept_spans} {
  error "corridor cells and spans do not pair up"
}

# GEOMETRY
# Taken from the partitions' clock pins, which sit halfway up their spine-facing edges.
foreach name {u_bank0 u_bank1 u_bank2 u_bank3} {
  lassign [[[$block findInst $name] findITerm clk] getAvgXY] - x y
  dict set pin_x $name [microns $x]
  dict set pin_y $name [microns $y]
}
set west_x [dict get $pin_x u_bank0]
set east_x [dict get $pin_x u_bank1]
set north_y [dict get $pin_y u_bank0]
set south_y [dict get $pin_y u_bank2]
if {$west_x != [dict get $pin_x u_bank2] || $east_x != [dict get $pin_x u_bank3] || $north_y != [dict get $pin_y u_bank1]
    || $south_y != [dict get $pin_y u_bank3]} {
  error "partition clock pins are not mirror images: $pin_x $pin_y"
}
set axis [expr {($west_x + $east_x) / 2}]
set hub_y [expr {($north_y + $south_y) / 2}]
set die_top [microns [[$block getDieArea] yMax]]
puts [format "HTREE axis %.3f, hub %.3f, taps at x %.3f and %.3f, y %.3f and %.3f" $axis $hub_y $west_x $east_x \
  $north_y $south_y]

# H-TREE
# The root sits at the clock pin. The trunk runs down the axis on M7 with one repeater to the hub, the hub drives
# M7 north and south to a branch buffer in each partition row, and each branch drives M6 west and east to a tap
# beside each partition's clock pin. Every level is placed symmetrically about the axis and the hub.
set clock_boxes [fixed_boxes]
set tree_master BUFx16f_ASAP7_75t_L
set tap_master BUFx12f_ASAP7_75t_L
set half_width [expr {[microns [[[ord::get_db] findMaster $tree_master] getWidth]] / 2}]
set root_y [expr {$die_top - 4.0}]
set trunk_y [expr {($root_y + $hub_y) / 2}]
set tap_gap 2.5

set root [place_clock_buffer clk_root $tree_master [expr {$axis - $half_width}] $root_y]
set trunk [place_clock_buffer clk_trunk $tree_master [expr {$axis - $half_width}] $trunk_y]
set hub [place_clock_buffer clk_hub $tree_master [expr {$axis - $half_width}] $hub_y]
set branch_north [place_clock_buffer clk_branch_north $tree_master [expr {$axis - $half_width}] $north_y]
set branch_south [place_clock_buffer clk_branch_south $tree_master [expr {$axis - $half_width}] $south_y]

set port_net [[$block findBTerm clk] getNet]
set spine_sinks {}
foreach iterm [$port_net getITerms] {
  if {![[[$iterm getInst] getMaster] isBlock]} {
    lappend spine_sinks $iterm
  }
  $iterm disconnect
}
set trunk_net [clock_net clk_trunk_upper]
set hub_net [clock_net clk_trunk_lower]
set spoke_net [clock_net clk_spokes]
hook_buffer $root $port_net $trunk_net
hook_buffer $trunk $trunk_net $hub_net
hook_buffer $hub $hub_net $spoke_net
set arm_nets [dict create north [clock_net clk_arm_north] south [clock_net clk_arm_south]]
hook_buffer $branch_north $spoke_net [dict get $arm_nets north]
hook_buffer $branch_south $spoke_net [dict get $arm_nets south]

# The spine's taps hang on a buffer of their own beside each branch buffer, so that the arms to the partitions
# carry equal loads and the spine's uneven halves do not skew the taps.
set spine_north [place_clock_buffer clk_spine_north $tree_master [expr {$axis + $half_width}] $north_y]
set spine_south [place_clock_buffer clk_spine_south $tree_master [expr {$axis + $half_width}] $south_y]
set spine_nets [dict create north [clock_net clk_spine_north] south [clock_net clk_spine_south]]
hook_buffer $spine_north $spoke_net [dict get $spine_nets north]
hook_buffer $spine_south $spoke_net [dict get $spine_nets south]

# PARTITION TAPS
set tap_nets {}
foreach name {u_bank0 u_bank1 u_bank2 u_bank3} row {north north south south} side {west east west east} {
  if {$side eq "west"} {
    set tap [place_clock_buffer clk_tap_$name $tap_master [expr {$west_x + $tap_gap}] [dict get $pin_y $name]]
  } else {
    set tap [place_clock_buffer clk_tap_$name $tap_master [expr {$east_x - $tap_gap}] [dict get $pin_y $name] 1]
  }
  set net [clock_net clk_tap_$name]
  hook_buffer $tap [dict get $arm_nets $row] $net
  [[$block findInst $name] findITerm clk] connect $net
  lappend tap_nets $net
}

# SPINE TAPS
# The spine's registers and clock gates are split into five groups at the south partitions' lower edge, the branch
# rows and the hub, each with a tap at its centre fed from the spine buffer of the nearer branch. The foot strip
# and the select above it are apart because one leaf tree over both left 75 ps between them. The tree builder then
# builds a leaf tree below each tap. Clock gates take a tap of their own in each group, because the tree builder
# does not balance gated branches against free ones, and each tap is balanced on its own below.
#
# The registers captured from the traversal ready inputs form a sixth group, found by tracing the ready nets
# forward through logic to the first registers. They also drive the node outputs, and in the sign-off of run
# top-70 their ready paths missed by 86 ps while the node outputs were met, with up to 190 ps of the far node bits'
# output paths in a single-strength register and its inverter driving the wire to the pin. Their tap is therefore
# balanced RESPONSE_SKEW later than the other groups, and timing repair rebuffers the outputs. On top-70's global
# route, read against sign-off's reference register, the ready paths stood at -71.8 ps and the node outputs at
# +17.2 ps, and a tap 60 ps later moves about 46 ps between them, since the mean arrival moves along. At 60 ps
# (run top-71) sign-off found 1,168 of the 2,137 port registers more than 5% of the period from the mean arrival
# (up to 55.7 ps against 47.2 ps), and the latest spine register came 121.3 ps after the earliest partition
# register at SS, over the skew limit of 100 ps, so the default is 30 ps.
proc ready_registers {block ports} {
  set found [dict create]
  set seen [dict create]
  set nets [lmap port $ports {[$block findBTerm $port] getNet}]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match ICG* [$master getName]]} continue
      if {[$master isSequential]} {
        dict set found [$inst getName] 1
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}
set response_skew [expr {[info exists ::env(RESPONSE_SKEW)] ? $::env(RESPONSE_SKEW) : 30.0}]
# Of the response registers, the taken flags of each port (taken_select) end the ready port's longest branch: a
# buffer, two wire buffers and two AND4 gates after the input buffer. In the sign-off of run top-85 that path met by
# 0.1 ps at SS and flat timing (flat-15) missed it by 8.1 ps, while every path out of the flags had 101 ps to spare
# (top-85 at SS, routed). The flags therefore take a tap of their own, TAKEN_SKEW later than the response group.
set taken_skew [expr {[info exists ::env(TAKEN_SKEW)] ? $::env(TAKEN_SKEW) : 20.0}]
set taken_pattern {^u_rsp_port[01]/taken_select\[}
set response_registers [ready_registers $block {tu0_rsp_ready tu1_rsp_ready}]
if {![dict size $response_registers]} {
  error "no register is captured from the ready inputs"
}

# USEFUL SKEW
# In the sign-off of run top-71 the worst register paths at SS ran from registers with wide slack at their own D
# pins into registers or a clock gate whose outputs had hundreds of ps to spare. Such a register is balanced
# earlier (it launches into the miss) or later (it captures it) than the other groups, by the offset given here.
# Each entry's slacks are those of top-71 at SS (D pin, worst path out), so that the offset leaves both sides met.
# The offsets stay inside the clock plan's skew limit: the earliest partition register of top-71 stood 42 ps before
# the spine's target, so an early group 40 ps before it keeps the minimum, and a late group 30 ps after it ends
# level with the response group. Hold repair covers the paths that the offsets tighten.
set useful_skew {
  {^u_park_table/g_port\[[01]\]\.take_last}              -40 {D +147, out -51.8 into the lookup's second-word gate}
  {^u_fill_steer/bank_fill_row\[}                         -40 {D +750, out -37.4 into the park table's fill data}
  {^u_park_table/g_port\[[01]\]\.(keep_data|rest_data)\[} 30 {D -37.4 from the fill rows, out +718}
  {^u_refill_ctrl/outstanding_slot\[}                      30 {D -29.9 from fill_valid, out +785}
  {^u_refill_ctrl/line_high\[}                             30 {D -4.7 from miss_ready, out +743}
  {^u_lookup/equal\[}                                      30 {D -19.2 from the claimed select, out +765}
  {^u_lookup/new_entry\[}                                  30 {D -4.9 from take_last, out +715}
  {^u_treelet_table/(at_limit|near_limit|zero0)\[}         30 {D -17.2, out +780}
  {^u_treelet_table/zero1\[}                               30 {D -4.5, out +342}
  {^u_port_in[01]/entry_valid\[}                           30 {D -14.8 from tu1_req_valid, out +717}
  {^u_lookup/g_buffer\[[01]\]\.u_second_gate/u_icg$}        30 {enable -51.8, its 21 registers D +97, out +714}
}
# Names are matched as the netlist gives them, without the database's escapes.
proc skew_offset {name} {
  set name [string map [list \\ ""] $name]
  foreach {pattern offset reason} $::useful_skew {
    if {[regexp $pattern $name]} {
      return $offset
    }
  }
  return 0
}
# Each entry takes a tap of its own in each location group: in run top-73 one late tap served the traversal
# ports' entry_valid registers with others of the select band, and four of its clock pins broke the 60 ps clock
# slew limit at TT (69.6 ps).
proc skew_entry {name} {
  set name [string map [list \\ ""] $name]
  set index 0
  foreach {pattern offset reason} $::useful_skew {
    if {[regexp $pattern $name]} {
      return $index
    }
    incr index
  }
  return -1
}
set skew_counts [dict create]
set group_offsets [dict create]

set south_bottom [microns [[[$block findInst u_bank2] getBBox] yMin]]
set groups [dict create]
foreach iterm $spine_sinks {
  set y [microns [lindex [[$iterm getInst] getLocation] 1]]
  if {[dict exists $response_registers [[$iterm getInst] getName]]} {
    set group response
    if {[regexp $taken_pattern [string map [list \\ ""] [[$iterm getInst] getName]]]} {
      set group response_taken
    }
  } elseif {$y < $south_bottom} {
    set group foot
  } elseif {$y < $south_y} {
    set group select
  } elseif {$y < $hub_y} {
    set group hub_south
  } elseif {$y < $north_y} {
    set group hub_north
  } else {
    set group head
  }
  set offset [skew_offset [[$iterm getInst] getName]]
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    append group _gated
  } elseif {$group eq "response" && $offset != 0} {
    error "response register [[$iterm getInst] getName] has a useful skew entry"
  } elseif {$offset < 0} {
    append group _early_[skew_entry [[$iterm getInst] getName]]
  } elseif {$offset > 0} {
    append group _late_[skew_entry [[$iterm getInst] getName]]
  }
  foreach {pattern - -} $useful_skew {
    if {[regexp $pattern [string map [list \\ ""] [[$iterm getInst] getName]]]} {
      dict incr skew_counts $pattern
    }
  }
  set group_offset [expr {[string match *_gated $group] ? 0 : $offset}]
  if {$group eq "response_taken"} {
    set group_offset [expr {$response_skew + $taken_skew}]
  }
  if {[dict exists $group_offsets $group] && [dict get $group_offsets $group] != $group_offset} {
    error "group $group mixes offsets [dict get $group_offsets $group] and $group_offset"
  }
  dict set group_offsets $group $group_offset
  dict lappend groups $group $iterm
}
if {![dict exists $groups response_taken]} {
  error "no taken flag was found among the response registers"
}
puts [format "TAKEN FLAGS %d registers %+.0f ps after the response group" [llength [dict get $groups response_taken]] \
  $taken_skew]
foreach {pattern offset reason} $useful_skew {
  if {![dict exists $skew_counts $pattern]} {
    error "useful skew entry $pattern matches no register or clock gate"
  }
  puts [format "USEFUL SKEW %+d ps: %d sinks %s" $offset [dict get $skew_counts $pattern] $pattern]
}
set spine_taps {}
dict for {group iterms} $groups {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [microns [expr {$sum_x / [llength $iterms]}]]
  set centre_y [microns [expr {$sum_y / [llength $iterms]}]]
  # A small group's centre can fall inside a partition (run top-71: the two reset stages of hub_north, one of them
  # at the die's east edge), so the tap goes to the sink nearest the centre.
  set nearest ""
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs([microns $x] - $centre_x) + abs([microns $y] - $centre_y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set tap_x [microns $x]
      set tap_y [microns $y]
    }
  }
  set tap [place_clock_buffer clk_tap_$group $tap_master $tap_x $tap_y]
  set net [clock_net clk_tap_$group]
  set arm [expr {[regexp {^(foot|select|response|hub_south)} $group] ? "south" : "north"}]
  hook_buffer $tap [dict get $spine_nets $arm] $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  dict set spine_taps $group $tap
  puts [format "SPINE TAP %s: %d sinks, tap at %.1f %.1f from the %s branch" $group [llength $iterms] $tap_x \
    $tap_y $arm]
}
detailed_placement

# LEAF TREES
# Gated nets get a tree only if they are listed, and pclk gets its own small tree at the head.
# A gated net's name carries its module's path, and the tree builder names its buffers and nets after it. Names
# with a slash or brackets came out of the extraction unreadable, which left 926 drivers of the gated trees
# without parasitics in the sign-off timing of run top-70, so the gated nets get plain names first.
#
# SMALL GATES
# In the tap report of run top-76b the latest registers (491.5 ps at SS, 104.6 ps of skew against 100 ps) sat
# behind the lookup's second-word gate, an ICGx1 in RVT that drove a tree of three buffers to its 21 registers:
# 28 ps in the gate and 63 ps below it. The gated branches as a whole came 20 to 78 ps after the free hub group on
# extraction, while the placement estimate had put them within 8 ps of it, so the cells of a gated tree cost more
# than the estimate tells. Run top-80 let each gate with at most 24 registers drive them itself as an ICGx5 in SLVT:
# the skew fell to 89.5 ps, but sign-off found 593 clock pins over the 60 ps slew limit at TT, up to 90.9 ps
# behind a gate with 19 registers within 12.9 um. A gate with at most DIRECT_GATE_SINKS registers (default 24)
# therefore moves to the centre of its registers and drives one BUFx12 beside it, which drives them all, instead of
# the tree builder's three levels; the gate takes its SLVT master of twice the drive. Placement had left the gates
# about 40 um from their registers (the tag gate of slot 20 at y 183 um, its 19 registers at y 219 to 226 um), so
# whichever of the two cells stood apart from the registers drove that wire: the ICGx1 in RVT took 47 to 89 ps to
# a buffer among the registers (trial top-81), and a buffer beside the gate still left 131 register clock pins over
# 60 ps at TT on placement estimates (trial top-82). Moved, the worst register clock pin read 31.0 ps at TT on the
# same estimate (trial top-83; top-80's direct gates 80.7 ps there and 90.9 ps in sign-off). The clock tree builder
# then reaches the moved gates' clock pins.
# In the sign-off of run top-85 the latest registers of the tap report were the 40 behind the core control's command
# gate (492.3 ps at SS, skew 113.0 ps against 100 ps), which still had a tree: an ICGx1 in RVT with a 92.7 ps clock
# slew at its input (40.9 ps in the gate), then two levels of BUFx12 (31.6 and 28.2 ps). A gate with up to twice
# DIRECT_GATE_SINKS registers now also drives them directly, through two BUFx12, each at the centre of one half of
# its registers split along their longer spread; this takes the command gate, the eight port entry gates (35
# registers each) and the two handshake gates (33 and 45) off the tree builder.
set direct_gate_sinks [expr {[info exists ::env(DIRECT_GATE_SINKS)] ? $::env(DIRECT_GATE_SINKS) : 24}]
set direct_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set direct_gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
set gated_nets {}
set direct_gates 0
set split_gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    set plain [regsub -all {[^A-Za-z0-9_]+} [$net getName] _]
    if {$plain ne [$net getName]} {
      if {[$block findNet $plain] ne "NULL" || ![$net rename $plain]} {
        error "gated clock net [$net getName] cannot be renamed $plain"
      }
    }
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads <= 2 * $direct_gate_sinks && [llength [clock_sinks $net]] == $loads} {
      set sinks {}
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend sinks $iterm
        }
      }
      # A gate with more than DIRECT_GATE_SINKS registers splits them in two halves along their longer spread,
      # each half with its own buffer at its centre.
      set halves [list $sinks]
      if {$loads > $direct_gate_sinks} {
        set xs [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 0}]
        set ys [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 1}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
          [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set keyed [lsort -integer -index 0 [lmap iterm $sinks {list [lindex [[$iterm getInst] getLocation] $axis] $iterm}]]
        set middle [expr {[llength $keyed] / 2}]
        set halves [list [lmap pair [lrange $keyed 0 [expr {$middle - 1}]] {lindex $pair 1}] \
          [lmap pair [lrange $keyed $middle end] {lindex $pair 1}]]
      }
      set sum_x 0.0
      set sum_y 0.0
      foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      $inst swapMaster $direct_gate_master
      $inst setLocation [expr {round($sum_x / $loads)}] [expr {round($sum_y / $loads)}]
      set gate_net [odb::dbNet_create $block ${plain}_gate]
      $gate_net setSigType CLOCK
      [$inst findITerm GCLK] disconnect
      [$inst findITerm GCLK] connect $gate_net
      set index 0
      foreach half $halves {
        if {$index == 0} {
          set half_net $net
          set buffer [odb::dbInst_create $block $direct_buffer_master ${plain}_buffer]
        } else {
          set half_net [odb::dbNet_create $block ${plain}_half$index]
          $half_net setSigType CLOCK
          set buffer [odb::dbInst_create $block $direct_buffer_master ${plain}_buffer$index]
          foreach iterm $half {
            $iterm disconnect
            $iterm connect $half_net
          }
        }
        [$buffer findITerm A] connect $gate_net
        [$buffer findITerm Y] connect $half_net
        if {[llength $halves] == 1} {
          $buffer setLocation {*}[$inst getLocation]
        } else {
          set half_x 0.0
          set half_y 0.0
          foreach iterm $half {
            lassign [[$iterm getInst] getLocation] x y
            set half_x [expr {$half_x + $x}]
            set half_y [expr {$half_y + $y}]
          }
          $buffer setLocation [expr {round($half_x / [llength $half])}] [expr {round($half_y / [llength $half])}]
        }
        $buffer setPlacementStatus PLACED
        incr index
      }
      incr direct_gates
      if {[llength $halves] > 1} {
        incr split_gates
      }
    } else {
      lappend gated_nets $plain
    }
  }
}
puts "SMALL GATES $direct_gates gates as [$direct_gate_master getName] drive [$direct_buffer_master getName] buffers,\
  $split_gates of them two, [llength $gated_nets] get a tree"
set leaf_nets [concat [lmap group [dict keys $spine_taps] {string cat clk_tap_$group}] $gated_nets pclk]
# Clock wires on M5
set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets [join $leaf_nets " "] -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L \
  -sink_clustering_enable
set_propagated_clock [all_clocks]

# SELECT ROOTS
# The tree builder puts a tree's root buffer at the centre of its sinks. For the select's trees that centre is the
# spine axis in the middle of both ports' select multiplexers, whose AO22 and AO221 cells fill the rows there with
# pins. The root's nets carry the tree's double-spacing rule. The router's last markers of run top-80 (two spacing
# markers) and of run top-85 (four of its five, one of them an M2 short) sat at that root, at x 125.9 um, y 88.6 um,
# against clk_tap_select and the root's output net; those of run top-76 (two M2 shorts between signal nets) sat
# 4 to 5 um north of it among the same multiplexers. Each root buffer of a select tree therefore moves beside its
# tap buffer, which stands at the sink nearest the group's centre, and legalisation finds its row.
set moved_roots 0
dict for {group tap} $spine_taps {
  if {![string match select* $group]} continue
  foreach iterm [[[$tap findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set root [$iterm getInst]
    if {![string match clkbuf_0_* [$root getName]]} continue
    lassign [$root getLocation] old_x old_y
    lassign [$tap getLocation] x y
    $root setLocation [expr {$x + [[$tap getMaster] getWidth]}] $y
    $root setPlacementStatus PLACED
    puts [format "SELECT ROOT %s from %.2f, %.2f um to beside %s at %.2f, %.2f um" [$root getName] \
      [microns $old_x] [microns $old_y] [$tap getName] [microns $x] [microns $y]]
    incr moved_roots
  }
}
if {$moved_roots == 0} {
  error "no root buffer of a select tree was found"
}
detailed_placement
estimate_parasitics -placement

# BALANCE
# Each spine group is brought to the partitions' tap arrival plus the partitions' own mean insertion, both at SS,
# by a chain of buffers in front of its tap. The chain grows while the group is more than half a buffer early.
set bank_insertion [read_bank_insertion $::env(BANK_INSERTION_SS)]
set tap_pins [lmap name {u_bank0 u_bank1 u_bank2 u_bank3} {string cat $name/clk}]
set tap_mean [lindex [arrival_stats $tap_pins] 1]
set target [expr {$tap_mean + [dict get $bank_insertion mean]}]
puts [format "BALANCE taps at %.1f ps, partition insertion %.1f ps, spine target %.1f ps" $tap_mean \
  [dict get $bank_insertion mean] $target]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set trim_masters [lmap name {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_SL
  BUFx4_ASAP7_75t_R} {[ord::get_db] findMaster $name}]
if {[lsearch $trim_masters NULL] >= 0} {
  error "a trim master is missing from the libraries"
}
dict for {group tap} $spine_taps {
  set sinks [clock_sinks [[$tap findITerm Y] getNet]]
  set mean [lindex [arrival_stats $sinks] 1]
  if {$group eq "response"} {
    set group_target [expr {$target + $response_skew}]
  } else {
    set group_target [expr {$target + [dict get $group_offsets $group]}]
  }
  set step 15.0
  set last ""
  for {set index 0} {$group_target - $mean > $step / 2 && $index < 40} {incr index} {
    set last [delay_pin [$tap findITerm A] "clk_delay_${group}_$index" $delay_master]
    estimate_parasitics -placement
    set later [lindex [arrival_stats $sinks] 1]
    set step [expr {$later - $mean}]
    set mean $later
  }
  # A BUFx4 step is 25 to 35 ps, so a chain alone leaves a group up to half of that off its target: in trial
  # top-73a the response group ended 5 ps early and the largest hub group 12 ps early at the tree, and the ready
  # inputs read about 20 ps worse than with the same target in top-72. The last buffer of the chain therefore
  # takes whichever of the trim masters brings the group's mean nearest its target.
  if {$last ne ""} {
    set best_master [$last getMaster]
    set best_error [expr {abs($group_target - $mean)}]
    foreach master $trim_masters {
      $last swapMaster $master
      set trial [lindex [arrival_stats $sinks] 1]
      if {abs($group_target - $trial) < $best_error} {
        set best_master $master
        set best_error [expr {abs($group_target - $trial)}]
      }
    }
    $last swapMaster $best_master
    estimate_parasitics -placement
    set mean [lindex [arrival_stats $sinks] 1]
  }
  puts [format "BALANCE %s: %d registers at %.1f ps after %d buffers (last %s), target %.1f ps" $group \
    [llength $sinks] $mean $index [expr {$last eq "" ? "-" : [[$last getMaster] getName]}] $group_target]
}

# CLOCK GATES
# The gates' own leaf trees differ in depth, so a gate whose registers are early by more than half a buffer gets
# buffers in front of its clock pin. The first pass gives each such gate one buffer and measures what it adds,
# the second adds as many as the remaining lead covers. A BUFx4 in front of a gate adds about 34 ps at SS, so the
# first pass starts from that, and a gate 8 to 17 ps early is not pushed as late again.
set gates {}
dict for {group tap} $spine_taps {
  lappend gates {*}[clock_gates [[$tap findITerm Y] getNet]]
}
set gate_sinks [dict create]
foreach gate $gates {
  dict set gate_sinks $gate [clock_sinks [[$gate findITerm GCLK] getNet]]
}
set step 34.0
foreach pass {0 1} {
  set delayed [dict create]
  foreach gate $gates {
    set sinks [dict get $gate_sinks $gate]
    if {![llength $sinks]} continue
    set early [expr {$target + [skew_offset [$gate getName]] - [lindex [arrival_stats $sinks] 1]}]
    set count [expr {$pass == 0 ? ($early > $step / 2) : int(floor($early / $step + 0.5))}]
    for {set index 0} {$index < $count} {incr index} {
      set buffer [delay_pin [$gate findITerm CLK] "clk_delay_gate${pass}_${index}_[$gate getId]" $delay_master]
      dict set delayed $gate $buffer
    }
  }
  estimate_parasitics -placement
  set steps {}
  dict for {gate buffer} $delayed {
    set name [$buffer getName]
    lappend steps [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
  }
  if {[llength $steps]} {
    set step [expr {[tcl::mathop::+ {*}$steps] / [llength $steps]}]
  }
  puts [format "GATES pass %d: %d of %d gates delayed, %.1f ps a buffer" $pass [dict size $delayed] [llength $gates] $step]
}
detailed_placement
estimate_parasitics -placement
write_db $::env(BUILD)/5_1_tree.odb

# CONSTRAINTS AGAIN
read_top_constraints $platform
report_response_ports
report_clock_skew -digits 1
report_clock_latency -digits 1

# REPAIR
# Hold is repaired with both corners loaded and with margin, because sign-off times each corner alone on extracted
# wires. Setup repair is bounded in passes, since the hub's decision stage is beyond what repair can give.
repair_design -slew_margin 10 -cap_margin 10
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -skip_last_gasp -repair_tns 0 -max_passes 4
estimate_parasitics -placement
counted_hold_repair -hold_margin 10 -max_buffer_percent 20
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_response_ports
report_stage $::env(BUILD)/5_cts.rpt
write_db $::env(BUILD)/5_cts.odb
