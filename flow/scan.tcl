set scan_chain_count 16
set scan_and_master AND2x2_ASAP7_75t_R
set scan_buffer_master BUFx4_ASAP7_75t_R
set scan_buffer_fanout 24

source [file join [file dirname [info script]] scan_pins.tcl]

proc db_insts {pattern} {
  set insts {}
  foreach cell [get_cells -filter "ref_name =~ $pattern"] {
    lappend insts [sta::sta_to_db_inst $cell]
  }
  return $insts
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# synthesis leaves DFFHQN flops, and SDFH has the same D, CLK and QN, so the function holds while
# scan_en is low
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set count 0
  foreach flop [db_insts DFFHQNx*] {
    set name [$flop getName]
    regsub {^DFFHQN} [[$flop getMaster] getName] SDFH scan_name
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
      error "no scan flop $scan_name for $name"
    }
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$flop findITerm $pin] getNet]
    }
    odb::dbInst_destroy $flop
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr count
  }
  puts "scan: $count flops swapped to SDFH"

  # the rtl ties every clock gate's test enable to scan_en
  foreach gate [db_insts ICG*] {
    if {[[$gate findITerm SE] getNet] ne $scan_enable} {
      error "clock gate [$gate getName] has SE off scan_en"
    }
  }
}

# a chain end must be a plain register and not the input register of a port
proc usual_end {flop} {
  set net [[$flop findITerm D] getNet]
  return [expr {$net eq "NULL" || [llength [$net getBTerms]] == 0}]
}

# the tie of scan_out and any buffers after it go once nothing reads them
proc remove_dead {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
    } else {
      lappend inputs $net
    }
  }
  if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} {
    return
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
    foreach driver $drivers {
      remove_dead $driver
    }
  }
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

# chains by location: equal strips from west to east, each run down its west half and up its east half,
# so that both ends lie at the north edge beside the scan pins
proc stitch_scan_chains {list_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set chains $::scan_chain_count
  set flops {}
  foreach flop [db_insts SDFH*] {
    lappend flops [list $flop {*}[centre $flop]]
  }
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]
  set die_top [[$block getDieArea] yMax]
  set m5 [[ord::get_db_tech] findLayer M5]

  file mkdir [file dirname $list_file]
  set list [open $list_file w]
  puts $list "# chain index, scan_in, scan_out, length, scan_out inverted against scan_in"
  puts $list "# then each flop from scan_in: chain index, position, instance, QN inverted against scan_in"
  set first 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set last [expr {($chain + 1) * $total / $chains}]
    set strip [lrange $flops $first [expr {$last - 1}]]
    set first $last
    set half [expr {[llength $strip] / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set up [lsort -integer -index 2 [lrange $strip $half end]]
    set order [lmap entry [concat $down $up] {lindex $entry 0}]

    # move the nearest usual flop to the end
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
      if {[usual_end [lindex $order $index]]} {
        break
      }
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [new_net "scan_in\[$chain\]"]
      $scan_in connect $previous
    }
    set length [llength $order]
    puts $list "chain $chain [$scan_in getName] [$scan_out getName] $length [expr {$length % 2}]"
    set position 0
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set previous [output_net $flop QN]
      incr position
      puts $list "$chain $position [string map {\\ {}} [$flop getName]] [expr {$position % 2}]"
    }

    # drive scan_out, tied low in the rtl, from the chain end gated by scan_en
    set out_net [$scan_out getNet]
    foreach iterm [$out_net getITerms] {
      $iterm disconnect
      remove_dead [$iterm getInst]
    }
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_and_master] "scan_out_gate_$chain"]
    [$gate findITerm A] connect [[$block findBTerm scan_en] getNet]
    [$gate findITerm B] connect $previous
    [$gate findITerm Y] connect $out_net
    lassign [centre [lindex $order end]] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED

    # both pins on the north edge over the strip, where release 1.0's layout put them
    foreach port [list $scan_in $scan_out] {
      place_pin -pin_name [$port getName] -layer M5 \
        -location [list [dict get $::scan_pin_x [$port getName]] [expr {$die_top / double($dbu)}]] \
        -pin_size {0.024 0.2} -force_to_die_boundary
    }
  }
  close $list
  puts "scan: $total flops in $chains chains"
}

# scan_en tree to every flop and clock gate, by recursive halving of the loads
proc split_loads {loads} {
  if {[llength $loads] <= $::scan_buffer_fanout} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]]] [split_loads [lrange $sorted $half end]]]
}

proc buffer_scan_enable {} {
  set block [ord::get_db_block]
  set root [[$block findBTerm scan_en] getNet]
  set master [[ord::get_db] findMaster $::scan_buffer_master]
  set loads {}
  foreach iterm [$root getITerms] {
    lappend loads [list $iterm {*}[centre [$iterm getInst]]]
  }
  set level 0
  while {[llength $loads] > $::scan_buffer_fanout} {
    incr level
    set drivers {}
    set index 0
    foreach group [split_loads $loads] {
      set net [new_net "scan_en_${level}_$index"]
      set buffer [odb::dbInst_create $block $master "scan_en_buffer_${level}_$index"]
      set x 0
      set y 0
      foreach load $group {
        [lindex $load 0] connect $net
        set x [expr {$x + [lindex $load 1]}]
        set y [expr {$y + [lindex $load 2]}]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      [$buffer findITerm Y] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend drivers [list [$buffer findITerm A] $x $y]
      incr index
    }
    puts "scan: scan_en level $level has $index buffers"
    set loads $drivers
  }
  foreach load $loads {
    [lindex $load 0] connect $root
  }
}

# hold into the chain heads
# the functional constraints hold scan_en and scan_in at 0 and leave the scan inputs untimed, so they
# are freed for this repair, with the least input delay of shift mode on scan_in, and read again after
proc repair_scan_hold {margin} {
  free_scan_ports
  set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_in*]
  repair_design
  repair_timing -hold -hold_margin $margin
  read_sdc $::sdc
}

# both modes hold scan_en constant, so repairs under either set of constraints pass over the scan nets.
# freed, they get their slew repaired (S3 found 509 ps at SE pins behind a rebuffered scan_en branch)
# and scan_out gets its port buffer
proc free_scan_ports {} {
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports scan_in*]
}
