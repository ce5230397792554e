source $::env(PROJECT_ROOT)/flow/grunion_bvh/load.tcl

read_top_lefs $platform $abstract_dir
read_cell_libs $platform $corner
read_liberty $abstract_dir/bvh_bank_${corner}.lib
read_verilog $::env(NETLIST)
link_design grunion_bvh
read_sdc $::env(TOP_SDC)

# OUTLINE
# Two partition columns around the spine, the foot under the south pair and the head over the north pair.
# Partition corners sit on 0.432 um in x (M3, M5 and the site) and on 2.16 um in y (rows and M4), so every
# partition pin lands on a top track in both orientations.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set bank [[ord::get_db] findMaster bvh_bank]
set bank_width [expr {[$bank getWidth] / double($dbu)}]
set bank_height [expr {[$bank getHeight] / double($dbu)}]
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# The edge strips west and east of the partitions hold no rows.
set edge 3.456
set spine 64.8
set foot 23.76
set head 19.44
set north_y [snap_up [expr {$foot + $bank_height + 10.0}] 2.16]
set channel [expr {$north_y - $foot - $bank_height}]
if {$channel > 12.0} {
  error "channel between north and south partitions is $channel um, over 12"
}
set west_x $edge
set spine_x0 [expr {$edge + $bank_width}]
set spine_x1 [snap_up [expr {$spine_x0 + $spine}] 0.432]
set die_width [snap_up [expr {$spine_x1 + $bank_width + $edge}] 0.432]
set die_height [snap_up [expr {$north_y + $bank_height + $head}] 2.16]
set axis [expr {($spine_x0 + $spine_x1) / 2}]
puts "FLOORPLAN die $die_width x $die_height, spine $spine_x0 to $spine_x1, channel $channel"

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $edge 0.54 [expr {$die_width - $edge}] [expr {$die_height - 0.54}]]
source $platform/openRoad/make_tracks.tcl

# PARTITIONS
# West copies in R0 and east copies in MY, so every copy's pins face the spine and its response pins face south.
place_macro -macro_name u_bank2 -location [list $west_x $foot] -orientation R0
place_macro -macro_name u_bank0 -location [list $west_x $north_y] -orientation R0
place_macro -macro_name u_bank3 -location [list $spine_x1 $foot] -orientation MY
place_macro -macro_name u_bank1 -location [list $spine_x1 $north_y] -orientation MY

set m4_offset [expr {round(0.012 * $dbu)}]
set m4_pitch [expr {round(0.048 * $dbu)}]
set off_track 0
foreach name {u_bank0 u_bank1 u_bank2 u_bank3} {
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    set center [expr {([$box yMin] + [$box yMax]) / 2}]
    if {($center - $m4_offset) % $m4_pitch != 0} {
      incr off_track
    }
  }
  puts "PARTITION $name at [$inst getLocation] [$inst getOrient]"
}
if {$off_track > 0} {
  error "$off_track partition pins lie off the M4 tracks"
}

# ROWS AND TAPS
# Rows stop 2 um short of each partition, and taps stand every 25 um inside the 30 um rule.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2

# TOP PINS
# Pins on the south and north edges alternate between M5 and M7 at 0.096 um, which is every fourth M5 track and
# every third M7 track. Each pin is pulled inside the die, since a pin centred on the edge leaves half its shape
# outside and global routing drops that half.
proc snap_track {x offset pitch} {
  return [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
}

# The top grid's M9 straps stand every 10.8 um, placed so that the spine's axis lies half-way between two of
# them (pdn.tcl computes the same offset from the placed partitions). The stacked vias from the rows' M2 rails up
# to each strap take M3 to M8 in a column about 0.17 um wide at the strap's centre. A pin beside such a column
# has no way into the die on its own layer: in run top-65 the router left 36 shorts and spacing markers against
# ten such columns at the south and north edge rows. Pins skip 0.25 um either side of each strap's centre.
set strap_pitch 10.8
set strap_offset [expr {fmod($axis - $strap_pitch / 2 - $edge, $strap_pitch)}]
set strap_first [expr {$edge + $strap_offset}]
puts "STRAPS M9 every $strap_pitch um from [format %.3f $strap_first] um"
set strap_keepout 0.25
proc clear_of_straps {x} {
  global strap_first strap_pitch strap_keepout
  set k [expr {round(($x - $strap_first) / $strap_pitch)}]
  return [expr {abs($x - ($strap_first + $k * $strap_pitch)) > $strap_keepout}]
}

proc place_edge_pins {names x0 step y} {
  set x $x0
  set index 0
  foreach name $names {
    while {![clear_of_straps $x]} {
      set x [expr {$x + $step}]
    }
    if {$index % 2 == 0} {
      place_pin -pin_name $name -layer M5 -location [list [snap_track $x 0.012 0.048] $y] -pin_size {0.024 0.4} \
        -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer M7 -location [list [snap_track $x 0.016 0.064] $y] -pin_size {0.032 0.4} \
        -force_to_die_boundary
    }
    set x [expr {$x + $step}]
    incr index
  }
  return [expr {$x - $step}]
}

proc bus {name width {first 0}} {
  set bits {}
  for {set i $first} {$i < $first + $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Traversal ports. The response ready sits on the axis, under the response registers at the spine's south end,
# because its path inside the block is the shortest. The request pins follow, then tag and node bits outward.
foreach port {0 1} direction {-1 1} {
  set names [list tu${port}_rsp_ready tu${port}_rsp_valid tu${port}_req_valid tu${port}_req_ready]
  lappend names {*}[bus tu${port}_req_index 24] {*}[bus tu${port}_req_tag 8] {*}[bus tu${port}_req_octant 3]
  lappend names {*}[bus tu${port}_rsp_tag 8] {*}[bus tu${port}_rsp_node 768]
  set last [place_edge_pins $names [expr {$axis + $direction * 0.5}] [expr {$direction * 0.096}] 0]
  puts "PINS tu$port south edge from [expr {$axis + $direction * 0.5}] to $last"
}

# Head pins: clock at the axis, APB and its clock west of it, fill and miss east of it.
set west [list pclk presetn {scan_in[15]} {scan_out[15]} apb_psel apb_penable apb_pwrite apb_pready apb_pslverr]
lappend west {*}[bus apb_paddr 12] {*}[bus apb_pwdata 32] {*}[bus apb_prdata 32]
set centre [list rst_n scan_en test_mode]
foreach i {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} {
  lappend centre "scan_in\[$i\]" "scan_out\[$i\]"
}
set east [list fill_valid fill_ready {*}[bus fill_data 128] miss_valid miss_ready {*}[bus miss_line 32]]
place_pin -pin_name clk -layer M7 -location [list [snap_track $axis 0.016 0.064] $die_height] -pin_size {0.032 0.4} \
  -force_to_die_boundary
place_edge_pins $centre [expr {$axis - 0.096 - 0.096 * [llength $centre]}] 0.096 $die_height
place_edge_pins $west [expr {$axis - 0.192 - 0.096 * [llength $centre]}] -0.096 $die_height
place_edge_pins $east [expr {$axis + 0.192}] 0.096 $die_height

write_db $::env(OUTPUT)
