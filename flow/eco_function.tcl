source [file join [file dirname [info script]] setup.tcl]

# the routed database that the eco starts from, and the fan-in cones of the patched rtl's changed registers.
# New cells and nets take a prefix of their own in each eco, since an eco can start from another's result.
set start [setting ECO_START build/$design]
set eco_build [setting ECO_BUILD build/${design}_eco]
set cones_file [setting ECO_CONES $eco_build/cones/cones.tcl]
set prefix [setting ECO_PREFIX eco]
source $cones_file

# port budgets count from the mean clock arrival once the tree is built
set clock_tree_built 1
read_db $start/final/$design.odb
read_sdc $sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
file mkdir $eco_build/final
set block [ord::get_db_block]

proc base_name {name} {
  regsub {\$.*$} [string map {\\ {}} $name] {} base
  return $base
}

proc is_sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]}]
}

proc sinks {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# registers and macros by the names that synthesis gave them
set sources [dict create]
foreach inst [$block getInsts] {
  if {[is_sequential $inst]} {
    dict set sources [base_name [$inst getName]] $inst
  }
}

proc source_net {name pin} {
  if {![dict exists $::sources $name]} {
    error "eco: no register or macro $name in the routed database"
  }
  set iterm [[dict get $::sources $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $name has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "${::prefix}_[string map {. _ [ _ ] _} $name]_$pin"]
    $iterm connect $net
  }
  return $net
}

# With ECO_TAP set, a cone input that a register drives through buffers and inverters is taken from the
# net of that signal, at the register pin's polarity, whose driver lies nearest the changed registers. A
# new branch on the register's own output net can cross the die and slow the register's other paths.
set tap [setting ECO_TAP 0]
set tap_x 0
set tap_y 0
foreach connection $eco_connections {
  lassign [[dict get $sources [lindex $connection 0]] getLocation] x y
  set tap_x [expr {$tap_x + $x / double([llength $eco_connections])}]
  set tap_y [expr {$tap_y + $y / double([llength $eco_connections])}]
}

proc tap_net {net register} {
  lassign [$register getLocation] x y
  set best $net
  set best_distance [expr {abs($x - $::tap_x) + abs($y - $::tap_y)}]
  set work [list [list $net 0]]
  set seen [dict create]
  while {[llength $work]} {
    lassign [lindex $work 0] current polarity
    set work [lrange $work 1 end]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV|HB)} $master]} {
        continue
      }
      set next_polarity [expr {$polarity ^ [string match INV* $master]}]
      foreach out [$inst getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
          continue
        }
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $::tap_x) + abs($y - $::tap_y)}]
        if {!$next_polarity && $distance < $best_distance} {
          set best [$out getNet]
          set best_distance $distance
        }
        lappend work [list [$out getNet] $next_polarity]
      }
    }
  }
  return $best
}

# fill goes, and comes back once the new cells are placed
remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

# the changed registers leave their old next-state logic
set touched [dict create]
set candidates {}
foreach connection $eco_connections {
  lassign $connection name key
  if {![dict exists $sources $name]} {
    error "eco: no register $name in the routed database"
  }
  set d_pin [[dict get $sources $name] findITerm D]
  set net [$d_pin getNet]
  $d_pin disconnect
  if {$net ne "NULL"} {
    dict set touched [$net getName] $net
    lappend candidates [$net getName]
  }
}

# dead gates are swept back from there, up to registers, macros and ports
set removed {}
while {[llength $candidates]} {
  set net [$block findNet [lindex $candidates end]]
  set candidates [lrange $candidates 0 end-1]
  if {$net eq "NULL" || [sinks $net] > 0} {
    continue
  }
  set inst [driver $net]
  if {$inst ne "NULL" && ![is_sequential $inst]} {
    set live 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [sinks [$iterm getNet]] > 0} {
        set live 1
      }
    }
    if {$live} {
      continue
    }
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend outputs $pin_net
      } else {
        lappend inputs $pin_net
      }
    }
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    foreach pin_net $outputs {
      dict unset touched [$pin_net getName]
      odb::dbNet_destroy $pin_net
    }
    foreach pin_net $inputs {
      dict set touched [$pin_net getName] $pin_net
      lappend candidates [$pin_net getName]
    }
  } elseif {$inst eq "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}

# the new cones, each cell named after its unit and its name in the patched netlist
set db [ord::get_db]
set cone_nets [dict create]
set added {}
proc cone_net {key} {
  lassign $key kind name pin
  if {$kind eq "source"} {
    set net [source_net $name $pin]
    if {$::tap} {
      set net [tap_net $net [dict get $::sources $name]]
    }
    dict set ::touched [$net getName] $net
    return $net
  }
  if {$kind ne "cone"} {
    error "eco: a cone reads $kind $name, which the routed database does not pair"
  }
  if {![dict exists $::cone_nets $name]} {
    set net_name "${::prefix}_[string map {. _} [string map {\\ {}} $name]]"
    if {[$::block findNet $net_name] ne "NULL"} {
      error "eco: net $net_name exists already"
    }
    dict set ::cone_nets $name [odb::dbNet_create $::block $net_name]
  }
  return [dict get $::cone_nets $name]
}

dict for {name cell} $eco_cells {
  lassign $cell master_name pins
  set plain [string map {\\ {}} $name]
  if {[regexp {^(.*)\.([^.]*)$} $plain -> unit leaf]} {
    set inst_name $unit.$prefix$leaf
  } else {
    set inst_name $prefix$plain
  }
  if {[$block findInst $inst_name] ne "NULL"} {
    error "eco: cell $inst_name exists already"
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $inst_name]
  foreach pin $pins {
    lassign $pin pin_name key
    [$inst findITerm $pin_name] connect [cone_net $key]
  }
  lappend added $inst
}
foreach connection $eco_connections {
  lassign $connection name key
  [[dict get $sources $name] findITerm D] connect [cone_net $key]
}
global_connect

# each new cell starts at the mean of the placed cells and cells already moved that share its nets
set dbu [$block getDbUnitsPerMicron]
set placed [dict create]
foreach inst $added {
  dict set placed [$inst getName] 0
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $added {
    set xs 0
    set ys 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        set name [$neighbour getName]
        if {[dict exists $placed $name] && ![dict get $placed $name]} {
          continue
        }
        lassign [$neighbour getLocation] x y
        incr xs $x
        incr ys $y
        incr count
      }
    }
    if {$count} {
      $inst setLocation [expr {$xs / $count}] [expr {$ys / $count}]
      dict set placed [$inst getName] 1
    }
  }
}
foreach inst $added {
  if {![dict get $placed [$inst getName]]} {
    error "eco: [$inst getName] shares no net with a placed cell"
  }
  $inst setPlacementStatus PLACED
}

# only the given cells move: every other cell is locked while they are legalized
proc legalize {movable} {
  set statuses [dict create]
  foreach inst [$::block getInsts] {
    if {![dict exists $movable [$inst getName]]} {
      dict set statuses [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name status} $statuses {
    [$::block findInst $name] setPlacementStatus $status
  }
}

# nets whose pins changed or moved lose their wires and are routed again
proc reroute {movable} {
  dict for {name value} $movable {
    foreach iterm [[$::block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        dict set ::touched [$net getName] $net
      }
    }
  }
  dict for {name net} $::touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set ::rerouted $name 1
  }
  set ::touched [dict create]
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $::eco_build/final/drc.rpt
}

set rerouted [dict create]
legalize $placed
reroute $placed

# synthesis sized the new cones without wires, so they are timed on the extracted wires and repaired.
# Every cell of the start is held, so that only the new cells are resized and new buffers go in. Hold
# is left alone: the new cones meet it, and the router's repair would pad endpoints all over the block
# that meet it narrowly, which the eco has no reason to touch.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_build/final/cones.spef
read_spef $eco_build/final/cones.spef
report_worst_slack -max
report_worst_slack -min
set masters [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set masters $name [[$inst getMaster] getName]
  if {![dict exists $placed $name]} {
    $inst setDoNotTouch 1
  }
}
global_route -start_incremental
repair_timing -setup -setup_margin 15
set repaired [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    dict set placed $name 1
    dict set repaired $name 1
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    dict set repaired $name 1
  }
}
puts "eco: repair changed [dict size $repaired] cells"
legalize $repaired
reroute $repaired
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
set rerouted [dict keys $rerouted]

# fill every row again, so that each n-well reaches a tap
filler_placement [concat {*}[lmap vt $vts {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min_max -through [get_pins -of_objects [get_cells -quiet [dict keys $placed]]]

write_db $eco_build/final/$design.odb
write_def $eco_build/final/$design.def
write_verilog $eco_build/final/$design.v

# what the eco changed, by cell and net
set report [open $eco_build/final/eco_changes.txt w]
puts $report "# cells removed: [llength $removed], the old next-state logic of the changed registers"
foreach cell $removed {
  puts $report "removed [lindex $cell 0] [lindex $cell 1]"
}
set added [lmap name [dict keys $placed] {
  set inst [$block findInst $name]
  expr {$inst eq "NULL" ? [continue] : $inst}
}]
puts $report "# cells added: [llength $added], the fan-in cones of the changed registers in the patched netlist and their repair"
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $report "added [$inst getName] [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
}
puts $report "# nets rerouted: [llength $rerouted], each net that gained or lost a pin"
foreach name [lsort $rerouted] {
  puts $report "rerouted $name"
}
close $report
puts "eco: [llength $removed] cells removed, [llength $added] added, [llength $rerouted] nets rerouted"
