source [file join [file dirname [info script]] setup.tcl]

foreach lef $lef_files {
  read_lef $lef
}
read_verilog $netlist
link_design $design
read_sdc $sdc
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# snap a coordinate down to a grid, in microns
proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc macros_of {master} {
  set insts {}
  foreach cell [get_cells -filter "ref_name == $master"] {
    lappend insts [sta::sta_to_db_inst $cell]
  }
  # order by the index in the name: u_hd_ram[3] or u_hd_ram_3
  return [lsort -command {apply {{a b} {
    regexp {ram\D*(\d+)} [$a getName] -> ia
    regexp {ram\D*(\d+)} [$b getName] -> ib
    expr {$ia - $ib}
  }}} $insts]
}

# netlist area by unit
set west_units {u_llr_input u_chase}
set cell_area 0.0
set west_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^([A-Za-z][A-Za-z0-9_]*)\\?[/.]} [$inst getName] -> unit]
      && $unit in $west_units} {
    set west_area [expr {$west_area + $area}]
  }
}

# outline at 2:3 and 53% utilization, rounded up to 8 sites by 8 rows
set utilisation 0.53
set aspect 1.5
set margin 2.16
set width_grid 0.432
set height_grid 2.16
set core_needed [expr {($cell_area + $macro_area) / $utilisation}]
set root [expr {sqrt(25.0 * $margin * $margin - 4.0 * $aspect * (4.0 * $margin * $margin - $core_needed))}]
set die_width [expr {(5.0 * $margin + $root) / (2.0 * $aspect)}]
set die_width [expr {ceil($die_width / $width_grid) * $width_grid}]
set die_height [expr {round($aspect * $die_width / $height_grid) * $height_grid}]
puts [format "outline for this netlist: %.3f x %.3f um" $die_width $die_height]

# the outline frozen at RTL freeze, derived as above from that netlist
set die_width [setting DIE_WIDTH 208.224]
set die_height [setting DIE_HEIGHT 313.200]
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
puts [format "netlist area: cells %.1f um2, macros %.1f um2, west units %.1f um2" \
  $cell_area $macro_area $west_area]
puts [format "die %.3f x %.3f um, core utilisation %.2f%%" $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# macros and their keep-out
set hd_rams [macros_of fakeram7_256x256]
set syn_rams [macros_of fakeram7_256x32]
set hd_master [[lindex $hd_rams 0] getMaster]
set syn_master [[lindex $syn_rams 0] getMaster]
set hd_width [um [$hd_master getWidth]]
set hd_height [um [$hd_master getHeight]]
set syn_width [um [$syn_master getWidth]]
set syn_height [um [$syn_master getHeight]]
set halo 2.16
set syn_gap 16.0

# macros sit on the row grid and on the M4 and M5 track grids, so that pins are on tracks
set macro_x_grid 0.432
set macro_y_grid 2.16

proc place_ram {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "%-40s %-4s %8.3f %8.3f" [$inst getName] $orient $x $y]
}

# regions
# the east column stands against the core's east edge, and the channel runs to it from 10 um short of
# two thirds of the die width. cells behind that column reached the channel only over it on m6, where
# global routing overflowed at the column's pins
set core_left $margin
set core_right [expr {$die_width - $margin}]
set core_bottom $margin
set core_top [expr {$die_height - $margin}]
set channel_west [expr {2.0 * $die_width / 3.0 - 10.0}]
set left_x [snap [expr {$channel_west - $hd_width}] $macro_x_grid]
set right_x [snap [expr {$core_right - $hd_width}] $macro_x_grid]
set east_left [expr {$left_x - $halo}]
set free_area [expr {$core_width * $core_height - $macro_area}]
set density [expr {$cell_area / $free_area}]
set west_width [expr {$west_area / ($density * $core_height)}]
set centre_left [expr {$core_left + $west_width}]
set centre_width [expr {$east_left - $centre_left}]
puts [format "regions: west %.1f um, centre %.1f um, east %.1f um with a %.1f um channel, cell density %.2f" \
  $west_width $centre_width [expr {$core_right - $east_left}] [expr {$right_x - $left_x - $hd_width}] $density]

# east: two facing columns of three below the north edge, pins into the channel
set pitch [expr {$hd_height + 2 * $halo}]
for {set row 0} {$row < 3} {incr row} {
  set y [snap [expr {$core_top - $hd_height - $row * $pitch}] $macro_y_grid]
  place_ram [lindex $hd_rams $row] $left_x $y MY
  place_ram [lindex $hd_rams [expr {$row + 3}]] $right_x $y R0
}
set column_bottom $y

# centre foot: the seventh, pins east towards the builder and the channel
set foot_x [expr {ceil($centre_left / $macro_x_grid) * $macro_x_grid}]
place_ram [lindex $hd_rams 6] $foot_x $core_bottom MY

# centre top: two stacks of two facing the syndrome store, decoder 0's rams west
set centre_middle [expr {$centre_left + $centre_width / 2.0}]
set stack_x [list \
  [snap [expr {$centre_middle - $syn_gap / 2.0 - $syn_width}] $macro_x_grid] \
  [snap [expr {$centre_middle + $syn_gap / 2.0}] $macro_x_grid]]
foreach index {0 2 1 3} column {0 0 1 1} level {0 1 0 1} {
  set y [snap [expr {$core_top - $syn_height - $level * ($syn_height + 2 * $halo)}] $macro_y_grid]
  place_ram [lindex $syn_rams $index] [lindex $stack_x $column] $y [lindex {MY R0} $column]
}

# m7 bands for chip routes, free of block wires and straps
set band_width [expr {$die_width / 9.0}]
set m7 [[ord::get_db_tech] findLayer M7]
foreach sixths {1 3 5} {
  set x [expr {$sixths * $die_width / 6.0 - $band_width / 2.0}]
  odb::dbObstruction_create $block $m7 [dbu $x] 0 [dbu [expr {$x + $band_width}]] [dbu $die_height]
}

tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo -halo_width_y $halo

# keep cells out of the 3 um beyond the halo and end caps at each hard-decision ram pin face, so that
# the escape wires of the pins keep the tracks there
set keep_out 3.0
set end_caps 0.432
foreach inst $hd_rams {
  set box [$inst getBBox]
  lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {um $value}] x1 y1 x2 y2
  if {[$inst getOrient] eq "MY"} {
    set edge [expr {$x2 + $halo + $end_caps}]
    set face [list $edge $y1 [expr {$edge + $keep_out}] $y2]
  } else {
    set edge [expr {$x1 - $halo - $end_caps}]
    set face [list [expr {$edge - $keep_out}] $y1 $edge $y2]
  }
  odb::dbBlockage_create $block {*}[lmap value $face {dbu $value}]
}

# Signal pins keep the places of release 1.0's layout, so that a chip takes a new layout's views without
# moving a wire. They were placed by interface edge: llr_* on the left, pay_* on the right below the east
# column, cfg_* on the bottom, clk and rst_n at the middle of the bottom edge. The scan step moves the
# scan pins to their strips on the top edge.
source [file join [file dirname [info script]] pins.tcl]
set_io_pin_constraint -pin_names [get_ports scan_*] -region top:*
place_pins -hor_layers M4 -ver_layers M5

save_stage floorplan
