# RESPONSE CORRIDORS
# Part of each north partition's response leaves the spine in the channel and runs on M7 over the spine side of the
# south partition below it, in the corridor that the grid keeps free of via stacks. A launch buffer in the channel
# and a landing buffer in the foot strip stand on one vertical line, so that the straight path over the partition
# is the only short one. Both buffers and the net between them are fixed and kept out of repair, which would
# otherwise put repeaters back into the spine.
set corridor_bits [expr {[info exists ::env(CORRIDOR_BITS)] ? $::env(CORRIDOR_BITS) : 240}]
set corridor_width 28.0
set corridor_margin 1.0
set launch_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set landing_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set corridor_rows 16

# Columns under an M9 strap would meet its via stack to the rails in the channel and the foot.
set strap_spans {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend strap_spans [list [expr {[$wire xMin] - round(0.3 * $dbu)}] [expr {[$wire xMax] + round(0.3 * $dbu)}]]
      }
    }
  }
}

proc corridor_row_slots {block dbu x0 x1 y0 y1} {
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y0 && [$box yMax] <= $y1 && [$box xMin] <= $x0 && [$box xMax] >= $x1} {
      lappend rows [list [$box yMin] $row]
    }
  }
  return [lsort -integer -index 0 $rows]
}

# Cells already placed in the corridor rows, as boxes
proc corridor_occupied {block x0 y0 x1 y1} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc corridor_free {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} {
      return 0
    }
  }
  return 1
}

proc corridor_snap {row x} {
  set origin [[$row getBBox] xMin]
  set spacing [$row getSpacing]
  return [expr {$origin + (($x - $origin) / $spacing) * $spacing}]
}

proc corridor_place {block inst row x} {
  set box [$row getBBox]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}

set corridor_pairs {{u_bank0 u_bank2} {u_bank1 u_bank3}}
set corridor_count 0
foreach pair $corridor_pairs {
  lassign $pair north_name south_name
  set north [$block findInst $north_name]
  set south [$block findInst $south_name]
  set south_box [$south getBBox]
  set north_box [$north getBBox]

  # Corridor columns on the spine side of the south partition
  set margin [expr {round($corridor_margin * $dbu)}]
  if {[$south getOrient] eq "R0"} {
    set x0 [expr {[$south_box xMax] - round($corridor_width * $dbu) + $margin}]
    set x1 [expr {[$south_box xMax] - $margin}]
  } else {
    set x0 [expr {[$south_box xMin] + $margin}]
    set x1 [expr {[$south_box xMin] + round($corridor_width * $dbu) - $margin}]
  }

  # The response bits nearest the channel
  set pins {}
  foreach iterm [$north getITerms] {
    if {![string match {rsp_node*} [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    lappend pins [list [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }
  set pins [lrange [lsort -integer -index 0 $pins] 0 [expr {$corridor_bits - 1}]]
  if {[llength $pins] != $corridor_bits} {
    error "$north_name has [llength $pins] response pins, fewer than $corridor_bits"
  }

  # Launch rows in the middle of the channel, landing rows at the top of the foot strip
  set launch_rows [corridor_row_slots $block $dbu $x0 $x1 [$south_box yMax] [$north_box yMin]]
  set landing_rows [corridor_row_slots $block $dbu $x0 $x1 0 [$south_box yMin]]
  if {[llength $launch_rows] < $corridor_rows || [llength $landing_rows] < $corridor_rows} {
    error "corridor under $north_name has [llength $launch_rows] channel rows and [llength $landing_rows] foot rows"
  }
  set middle [expr {([llength $launch_rows] - $corridor_rows) / 2}]
  set launch_rows [lrange $launch_rows $middle [expr {$middle + $corridor_rows - 1}]]
  set landing_rows [lrange $landing_rows end-[expr {$corridor_rows - 1}] end]
  set occupied [concat [corridor_occupied $block $x0 [$south_box yMax] $x1 [$north_box yMin]] \
    [corridor_occupied $block $x0 0 $x1 [$south_box yMin]]]

  # Columns on the site grid clear of the straps, one a bit, in pin order from the spine outwards
  set width [$launch_master getWidth]
  set site [[lindex $launch_rows 0 1] getSpacing]
  set columns {}
  for {set x [expr {[corridor_snap [lindex $launch_rows 0 1] $x0] + $site}]} {$x + $width <= $x1} {incr x $site} {
    set clear 1
    foreach span $strap_spans {
      if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend columns $x
    }
  }
  if {[llength $columns] < $corridor_bits} {
    error "corridor under $north_name has [llength $columns] columns for $corridor_bits bits"
  }
  if {[$south getOrient] eq "R0"} {
    set columns [lreverse $columns]
  }
  set index 0
  foreach entry $pins {
    set iterm [lindex $entry 1]
    set net [$iterm getNet]
    set x [lindex $columns [expr {round($index * ([llength $columns] - 1) / double($corridor_bits - 1))}]]

    set loads {}
    foreach load [$net getITerms] {
      if {$load ne $iterm} {
        lappend loads $load
      }
    }
    set name [$net getName]
    # The bus net's name carries escaped brackets; the escapes are dropped too, since a SPEF reader rejects them.
    set base "corridor_[string map {\\\[ _ \\\] _ [ _ ] _ / _ \\ {}} $name]"
    set launch [odb::dbInst_create $block $launch_master ${base}_launch]
    set landing [odb::dbInst_create $block $landing_master ${base}_landing]
    set span [odb::dbNet_create $block ${base}_span]
    set landed [odb::dbNet_create $block ${base}_landed]
    foreach load $loads {
      $load disconnect
      $load connect $landed
    }
    foreach inst [list $launch $landing] {
      [$inst findITerm VDD] connect [$block findNet VDD]
      [$inst findITerm VSS] connect [$block findNet VSS]
    }
    [$launch findITerm A] connect $net
    [$launch findITerm Y] connect $span
    [$landing findITerm A] connect $span
    [$landing findITerm Y] connect $landed
    $span setDoNotTouch 1

    # First free row of the set for this column, moved by a few sites where the taps stand in every row
    foreach {inst rows} [list $launch $launch_rows $landing $landing_rows] {
      set placed 0
      set inst_width [[$inst getMaster] getWidth]
      foreach shift {0 -1 1 -2 2 -3 3 -4 4 -5 5 -6 6} {
        for {set attempt 0} {$attempt < [llength $rows] && !$placed} {incr attempt} {
          set row [lindex [lindex $rows [expr {($index + $attempt) % [llength $rows]}]] 1]
          set box [$row getBBox]
          set site_x [corridor_snap $row [expr {$x + $shift * $site}]]
          if {[corridor_free $occupied $site_x [$box yMin] [expr {$site_x + $inst_width}] [$box yMax]]} {
            corridor_place $block $inst $row $site_x
            set placed 1
            lappend occupied [list $site_x [$box yMin] [expr {$site_x + $inst_width}] [$box yMax]]
          }
        }
        if {$placed} break
      }
      if {!$placed} {
        error "no free row for [$inst getName] at x [expr {$x / double($dbu)}]"
      }
    }
    incr index
    incr corridor_count
  }
  puts "CORRIDOR $north_name to $south_name $corridor_bits bits, columns [expr {$x0 / double($dbu)}] to [expr {$x1 / double($dbu)}]"
}
puts "CORRIDOR stations [expr {2 * $corridor_count}]"
