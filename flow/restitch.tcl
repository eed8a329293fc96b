proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set design kosrae_fec
set platform [setting PLATFORM_DIR [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7]]
set sdc [setting SDC_FILE constraints/func.sdc]
set build [setting BUILD_DIR build/$design]
set start [setting RESTITCH_START $build/eco/$design.odb]
set out $build/final
set old_chains $build/place/scan_chains.txt
set_thread_count [setting THREADS 4]
set vts {R L SL}

# hold is repaired at every corner that sign-off times, the typical one included
set lib_dir $platform/lib/NLDM
define_corners slow typical fast
foreach {corner tag} {slow SS typical TT fast FF} {
  foreach vt {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach macro {fakeram7_256x256 fakeram7_256x32} {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# the routed database after the timing ECO. Port budgets count from the mean clock arrival once the tree is built.
set clock_tree_built 1
read_db $start
read_sdc $sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
file mkdir $out
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc extract {name} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::out/$name.spef
  read_spef $::out/$name.spef
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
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

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc sta_pin {inst pin} {
  return [sta::db_to_sta_pin [$inst findITerm $pin]]
}

# chains as stitched at placement
set chains [dict create]
set old_successor [dict create]
set old_position [dict create]
set file [open $old_chains]
while {[gets $file line] >= 0} {
  set words [regexp -inline -all {\S+} $line]
  if {![llength $words] || [string match "#*" [lindex $words 0]]} {
    continue
  }
  if {[lindex $words 0] eq "chain"} {
    dict set chains [lindex $words 1] [dict create length [lindex $words 4] flops {}]
    continue
  }
  lassign $words chain position name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "restitch: chain $chain lists $name, which is not in the database"
  }
  dict with chains $chain {
    lappend flops $inst
  }
  dict set old_position [$inst getName] [list $chain $position]
}
close $file
set chain_ids [lsort -integer [dict keys $chains]]
set ends [dict create]
dict for {chain entry} $chains {
  set flops [dict get $entry flops]
  if {[llength $flops] != [dict get $entry length]} {
    error "restitch: chain $chain lists [llength $flops] flops against [dict get $entry length]"
  }
  foreach flop [lrange $flops 0 end-1] next [lrange $flops 1 end] {
    dict set old_successor [$flop getName] $next
  }
  dict set ends [[lindex $flops 0] getName] first
  dict set ends [[lindex $flops end] getName] last
}
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
if {[llength $scan_flops] != [dict size $old_successor] + [llength $chain_ids]} {
  error "restitch: [llength $scan_flops] scan flops, [expr {[dict size $old_successor] + [llength $chain_ids]}] in the chains"
}

# timing of the start on its extracted wires
extract start
report_worst_slack -max
report_worst_slack -min

# launch slack of every flop, for the flops whose output nets must not get a longer scan branch
with_output_to_variable text {report_worst_slack -max -digits 3}
if {![regexp {worst slack max (\S+)} $text -> worst_setup]} {
  error "restitch: no worst setup slack in '$text'"
}
set critical_limit [expr {$worst_setup + 30.0}]
set critical [dict create]
foreach flop $scan_flops {
  set slack [get_property [sta_pin $flop QN] slack_max]
  if {$slack ne "" && $slack < $critical_limit} {
    dict set critical [$flop getName] $slack
  }
}
puts [format "restitch: worst setup %.1f ps, %d flops launch paths below %.1f ps" $worst_setup [dict size $critical] $critical_limit]

# the clock tree from each flop's leaf net up to the port
proc clock_input {inst} {
  foreach pin {A CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "restitch: clock cell [$inst getName] has no clock input"
}

set leaf_flops [dict create]
foreach flop $scan_flops {
  dict lappend leaf_flops [[$flop findITerm CLK] getNet] $flop
}
set children [dict create]
set parent [dict create]
set pending [dict keys $leaf_flops]
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $parent $net] || [llength [$net getBTerms]]} {
    continue
  }
  set source [driver $net]
  if {$source eq "NULL"} {
    error "restitch: clock net [$net getName] has no driver"
  }
  set up [clock_input [$source getInst]]
  dict set parent $net $up
  dict lappend children $up $net
  lappend pending $up
}
set roots [lmap net [dict keys $children] {expr {[dict exists $parent $net] ? [continue] : $net}}]
if {[llength $roots] != 1} {
  error "restitch: the clock tree has [llength $roots] roots"
}
puts "restitch: [dict size $leaf_flops] leaf nets under [dict size $children] clock nets"

# flop centres, read once
set where [dict create]
foreach flop $scan_flops {
  dict set where $flop [centre $flop]
}

proc gap {a b} {
  lassign [dict get $::where $a] ax ay
  lassign [dict get $::where $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc gap_to {point flop} {
  lassign $point px py
  lassign [dict get $::where $flop] x y
  return [expr {abs($px - $x) + abs($py - $y)}]
}

# flops of a clock net's whole subtree
set subtree_flops [dict create]
proc collect {net} {
  set flops {}
  if {[dict exists $::leaf_flops $net]} {
    set flops [dict get $::leaf_flops $net]
  }
  if {[dict exists $::children $net]} {
    foreach child [dict get $::children $net] {
      lappend flops {*}[collect $child]
    }
  }
  dict set ::subtree_flops $net $flops
  return $flops
}
collect [lindex $roots 0]

# A path through one leaf's flops from the flop nearest the cursor: nearest neighbour, then 2-opt with
# the first flop fixed and the last free.
proc leaf_path {flops} {
  set path {}
  set left $flops
  set point $::cursor
  while {[llength $left]} {
    set best 0
    set best_gap [gap_to $point [lindex $left 0]]
    for {set index 1} {$index < [llength $left]} {incr index} {
      set candidate [gap_to $point [lindex $left $index]]
      if {$candidate < $best_gap} {
        set best $index
        set best_gap $candidate
      }
    }
    lappend path [lindex $left $best]
    set point [dict get $::where [lindex $left $best]]
    set left [lreplace $left $best $best]
  }
  set count [llength $path]
  set improved 1
  while {$improved} {
    set improved 0
    for {set i 1} {$i < $count - 1} {incr i} {
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        set before [gap [lindex $path $i-1] [lindex $path $i]]
        set after [gap [lindex $path $i-1] [lindex $path $j]]
        if {$j < $count - 1} {
          incr before [gap [lindex $path $j] [lindex $path $j+1]]
          incr after [gap [lindex $path $i] [lindex $path $j+1]]
        }
        if {$after < $before} {
          set path [concat [lrange $path 0 $i-1] [lreverse [lrange $path $i $j]] [lrange $path $j+1 end]]
          set improved 1
        }
      }
    }
  }
  set ::cursor [dict get $::where [lindex $path end]]
  return $path
}

# One order of every flop: the tree depth first, each leaf's flops in a row. Among the branches and
# leaves of one clock net the next is the one with a flop nearest to where the order stands.
set order {}
set cursor [list 0 [[$block getDieArea] yMax]]
proc visit {net} {
  set items {}
  if {[dict exists $::leaf_flops $net]} {
    lappend items [list leaf $net]
  }
  if {[dict exists $::children $net]} {
    foreach child [dict get $::children $net] {
      lappend items [list tree $child]
    }
  }
  while {[llength $items]} {
    set best 0
    set best_gap {}
    for {set index 0} {$index < [llength $items]} {incr index} {
      lassign [lindex $items $index] kind node
      set flops [dict get [expr {$kind eq "leaf" ? $::leaf_flops : $::subtree_flops}] $node]
      foreach flop $flops {
        set candidate [gap_to $::cursor $flop]
        if {$best_gap eq {} || $candidate < $best_gap} {
          set best $index
          set best_gap $candidate
        }
      }
    }
    lassign [lindex $items $best] kind node
    set items [lreplace $items $best $best]
    if {$kind eq "leaf"} {
      lappend ::order {*}[leaf_path [dict get $::leaf_flops $node]]
    } else {
      visit $node
    }
  }
}
visit [lindex $roots 0]

# Each chain keeps its first and last flop, the port registers of scan_in and scan_out in shift.
set body [lmap flop $order {expr {[dict exists $ends [$flop getName]] ? [continue] : $flop}}]

# A flop that launches a path near the worst setup slack keeps its successor and the hop between them
# as they are, so that its output net keeps its wires. Successors are moved behind them in today's
# chain order, so that runs of such flops stay whole.
# A chain's first flop, or one whose successor ends a chain, cannot keep its hop while the ends stay in
# place, so its output net takes the new hop like any other.
set kept_hops [dict create]
set critical_order {}
set unkept {}
set unkept_names [dict create]
dict for {name slack} $critical {
  if {[dict exists $ends $name] && [dict get $ends $name] eq "last"} {
    continue
  }
  if {[dict exists $ends $name] || [dict exists $ends [[dict get $old_successor $name] getName]]} {
    lappend unkept [plain $name]
    dict set unkept_names $name 1
    continue
  }
  lappend critical_order [list $name [dict get $old_position $name]]
}
puts "restitch: [llength $unkept] critical launchers at chain ends keep no hop: [join $unkept {, }]"
foreach entry [lsort -index 1 -command {apply {{a b} {
  expr {[lindex $a 0] != [lindex $b 0] ? [lindex $a 0] - [lindex $b 0] : [lindex $a 1] - [lindex $b 1]}
}}} $critical_order] {
  set name [lindex $entry 0]
  set successor [dict get $old_successor $name]
  set from [lsearch -exact $body $successor]
  set body [lreplace $body $from $from]
  set to [lsearch -exact $body [$block findInst $name]]
  set body [linsert $body [expr {$to + 1}] $successor]
  dict set kept_hops [$successor getName] 1
}
puts "restitch: [dict size $kept_hops] hops kept behind critical launchers"

# The rest of the order is cut into the chains' bodies at today's lengths. Each body goes to the chain
# whose kept ends lie nearest its own ends, by swaps from a greedy start.
proc cut {body sizes} {
  set segments {}
  set first 0
  foreach size $sizes {
    lappend segments [lrange $body $first [expr {$first + $size - 1}]]
    incr first $size
  }
  return $segments
}

proc join_cost {segment chain} {
  set flops [dict get $::chains $chain flops]
  return [expr {[distance [lindex $flops 0] [lindex $segment 0]] + [distance [lindex $segment end] [lindex $flops end]]}]
}

set assignment $chain_ids
for {set pass 0} {$pass < 4} {incr pass} {
  set sizes [lmap chain $assignment {expr {[dict get $chains $chain length] - 2}}]
  set segments [cut $body $sizes]
  set cost [dict create]
  for {set segment 0} {$segment < [llength $segments]} {incr segment} {
    foreach chain $chain_ids {
      dict set cost $segment,$chain [join_cost [lindex $segments $segment] $chain]
    }
  }
  set free $chain_ids
  set greedy {}
  for {set segment 0} {$segment < [llength $segments]} {incr segment} {
    set best [lindex [lsort -integer -command [list apply {{cost segment a b} {
      expr {[dict get $cost $segment,$a] - [dict get $cost $segment,$b]}
    }} $cost $segment] $free] 0]
    lappend greedy $best
    set free [lsearch -all -inline -not -exact $free $best]
  }
  set swapped 1
  while {$swapped} {
    set swapped 0
    for {set a 0} {$a < [llength $greedy]} {incr a} {
      for {set b [expr {$a + 1}]} {$b < [llength $greedy]} {incr b} {
        set ca [lindex $greedy $a]
        set cb [lindex $greedy $b]
        if {[dict get $cost $a,$ca] + [dict get $cost $b,$cb] > [dict get $cost $a,$cb] + [dict get $cost $b,$ca]} {
          lset greedy $a $cb
          lset greedy $b $ca
          set swapped 1
        }
      }
    }
  }
  if {$greedy eq $assignment} {
    break
  }
  set assignment $greedy
}
set sizes [lmap chain $assignment {expr {[dict get $chains $chain length] - 2}}]
set segments [cut $body $sizes]
set new_chains [dict create]
foreach segment $segments chain $assignment {
  set flops [dict get $chains $chain flops]
  dict set new_chains $chain [concat [list [lindex $flops 0]] $segment [list [lindex $flops end]]]
}

# successors against today's, for the critical launchers and in all
set new_successor [dict create]
dict for {chain flops} $new_chains {
  if {[llength $flops] != [dict get $chains $chain length]} {
    error "restitch: chain $chain has [llength $flops] flops against [dict get $chains $chain length]"
  }
  foreach flop [lrange $flops 0 end-1] next [lrange $flops 1 end] {
    dict set new_successor [$flop getName] $next
  }
}
set farther {}
dict for {name slack} $critical {
  if {![dict exists $new_successor $name]} {
    continue
  }
  set flop [$block findInst $name]
  set old [dict get $old_successor $name]
  set new [dict get $new_successor $name]
  set hop [format "%s (%.1f ps): %.1f um against %.1f um" [plain $name] $slack \
    [expr {double([distance $flop $new]) / $dbu}] [expr {double([distance $flop $old]) / $dbu}]]
  if {[dict exists $unkept_names $name]} {
    puts "restitch: new hop of a critical launcher at a chain end, $hop"
  } elseif {[distance $flop $new] > [distance $flop $old]} {
    lappend farther $hop
  }
}
if {[llength $farther]} {
  error "restitch: [llength $farther] critical launchers get a farther successor: [join [lrange $farther 0 4] {; }]"
}
set crossings 0
set same 0
dict for {name next} $new_successor {
  set flop [$block findInst $name]
  if {[[$flop findITerm CLK] getNet] eq [[$next findITerm CLK] getNet]} {
    incr same
  } else {
    incr crossings
  }
}
puts "restitch: hops within a leaf $same, between leaves $crossings"

# fill goes, and comes back once the new cells are placed
remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

# every scan input but the chain heads' and the kept hops' leaves its hop
set touched [dict create]
set candidates {}
foreach flop $scan_flops {
  if {[dict exists $ends [$flop getName]] && [dict get $ends [$flop getName]] eq "first"} {
    continue
  }
  if {[dict exists $kept_hops [$flop getName]]} {
    continue
  }
  set iterm [$flop findITerm SI]
  set net [$iterm getNet]
  $iterm disconnect
  if {$net ne "NULL"} {
    dict set touched [$net getName] 1
    lappend candidates [$net getName]
  }
}

# buffers and inverters that now drive nothing are swept back towards the flops
set removed {}
while {[llength $candidates]} {
  set net [$block findNet [lindex $candidates end]]
  set candidates [lrange $candidates 0 end-1]
  if {$net eq "NULL" || [sinks $net] > 0} {
    continue
  }
  set source [driver $net]
  if {$source eq "NULL"} {
    continue
  }
  set inst [$source getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|INV|HB)} $master]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  lappend removed [list [$inst getName] $master]
  odb::dbInst_destroy $inst
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
  dict set touched [$input getName] 1
  lappend candidates [$input getName]
}
puts "restitch: [llength $removed] buffers and inverters removed from the old hops"

# the new hops. A hop longer than the limit gets a buffer beside its launching flop, so that the
# launching net keeps a short branch, and a repeater every 200 um after it: the first sign-off of the
# re-stitch read 390 ps of slew at SS at the end of an unrepeated hop of 328 um.
set hop_limit [expr {60 * $dbu}]
set repeater_span [expr {200 * $dbu}]
set hop_master [$db findMaster BUFx4_ASAP7_75t_R]
set added [dict create]
set hop_count 0
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[plain [$inst getName]]_$pin"]
    $iterm connect $net
  }
  return $net
}

dict for {chain flops} $new_chains {
  foreach launch [lrange $flops 0 end-1] capture [lrange $flops 1 end] {
    if {[dict exists $kept_hops [$capture getName]]} {
      continue
    }
    set net [output_net $launch QN]
    dict set touched [$net getName] 1
    set length [distance $launch $capture]
    if {$length > $hop_limit} {
      lassign [centre $launch] x0 y0
      lassign [centre $capture] x1 y1
      set repeaters [expr {($length - 1) / $repeater_span}]
      for {set index 0} {$index <= $repeaters} {incr index} {
        set buffer [odb::dbInst_create $block $hop_master "scan_hop_buffer_$hop_count"]
        set branch [odb::dbNet_create $block "scan_hop_$hop_count"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $branch
        set fraction [expr {double($index) / ($repeaters + 1)}]
        $buffer setLocation [expr {round($x0 + ($x1 - $x0) * $fraction)}] [expr {round($y0 + ($y1 - $y0) * $fraction)}]
        $buffer setPlacementStatus PLACED
        dict set added [$buffer getName] hop
        dict set touched [$branch getName] 1
        set net $branch
        incr hop_count
      }
    }
    [$capture findITerm SI] connect $net
  }
}
global_connect
puts "restitch: $hop_count buffers on long hops"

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
set rerouted [dict create]
proc reroute {movable} {
  dict for {name value} $movable {
    foreach iterm [[$::block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        dict set ::touched [$net getName] 1
      }
    }
  }
  dict for {name value} $::touched {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set ::rerouted $name 1
  }
  set ::touched [dict create]
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $::out/drc.rpt
}

legalize $added
reroute $added

# hold of the new hops on the extracted wires, at every corner. A short hop is padded with delay cells
# beside its capturing flop, the fewest that cover the miss: the hold buffers' delays at the fast
# corner, a little under their tables' figures at 1.5 fF.
set hold_margin 6.0
set delay_cells {HB1xp67_ASAP7_75t_R 14 HB2xp67_ASAP7_75t_R 20 HB3xp67_ASAP7_75t_R 26 HB4xp67_ASAP7_75t_R 33}
proc delay_masters {needed} {
  set masters {}
  while {$needed > 0} {
    set chosen {}
    foreach {master delay} $::delay_cells {
      set chosen $master
      set chosen_delay $delay
      if {$delay >= $needed} {
        break
      }
    }
    lappend masters $chosen
    set needed [expr {$needed - $chosen_delay}]
  }
  return $masters
}

set hold_count 0
for {set round 1} {$round <= 4} {incr round} {
  extract hold_$round
  set misses {}
  foreach flop $scan_flops {
    if {[dict exists $ends [$flop getName]] && [dict get $ends [$flop getName]] eq "first"} {
      continue
    }
    set slack [get_property [sta_pin $flop SI] slack_min]
    if {$slack ne "" && $slack < $hold_margin} {
      lappend misses [list $flop $slack]
    }
  }
  puts [format "restitch: hold round %d, %d scan inputs under %.1f ps" $round [llength $misses] $hold_margin]
  if {![llength $misses]} {
    break
  }
  global_route -start_incremental
  set padded [dict create]
  foreach miss $misses {
    lassign $miss flop slack
    set iterm [$flop findITerm SI]
    set net [$iterm getNet]
    dict set touched [$net getName] 1
    $iterm disconnect
    foreach master_name [delay_masters [expr {$hold_margin - $slack}]] {
      set cell [odb::dbInst_create $block [$db findMaster $master_name] "scan_hold_$hold_count"]
      set output [odb::dbNet_create $block "scan_hold_net_$hold_count"]
      [$cell findITerm A] connect $net
      [$cell findITerm Y] connect $output
      $cell setLocation {*}[centre $flop]
      $cell setPlacementStatus PLACED
      dict set added [$cell getName] hold
      dict set padded [$cell getName] 1
      dict set touched [$output getName] 1
      set net $output
      incr hold_count
    }
    $iterm connect $net
  }
  global_connect
  legalize $padded
  reroute $padded
}
if {[llength $misses]} {
  error "restitch: [llength $misses] scan inputs still miss hold after the last round"
}

# slew and load of the new wires, which the last round's extraction times
with_output_to_variable electrical {report_check_types -max_slew -max_capacitance -violators}
puts $electrical
if {[string match "*VIOLATED*" $electrical]} {
  error "restitch: slew or capacitance over its limit after the hold rounds"
}

# fill every row again, so that each n-well reaches a tap
filler_placement [concat {*}[lmap vt $vts {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5
report_checks -path_delay min -group_path_count 5

write_db $out/$design.odb
write_def $out/$design.def
write_verilog $out/$design.v

# the new chain list, in the placement stage's form
set list [open $out/scan_chains.txt w]
puts $list "# chain index, scan_in, scan_out, length, scan_out inverted against scan_in"
puts $list "# then each flop from scan_in: chain index, position, instance, QN inverted against scan_in"
foreach chain $chain_ids {
  set flops [dict get $new_chains $chain]
  set length [llength $flops]
  puts $list "chain $chain scan_in\[$chain\] scan_out\[$chain\] $length [expr {$length % 2}]"
  set position 0
  foreach flop $flops {
    incr position
    puts $list "$chain $position [plain [$flop getName]] [expr {$position % 2}]"
  }
}
close $list

# what the re-stitch changed, by cell and net
set report [open $out/restitch_changes.txt w]
puts $report "# cells removed: [llength $removed], buffers and inverters of the old scan hops"
foreach cell $removed {
  puts $report "removed [lindex $cell 0] [lindex $cell 1]"
}
puts $report "# cells added: [dict size $added], $hop_count buffers on long hops and $hold_count hold cells"
dict for {name kind} $added {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $report "added $name [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $kind"
}
# a rerouted net's kind by its driver: a flop's output, a new hop cell, or a kept cell whose output lost
# an old hop
set net_kinds [dict create]
foreach name [lsort [dict keys $rerouted]] {
  set net [$block findNet $name]
  set source [driver $net]
  set cell [expr {$source eq "NULL" ? "" : [[$source getInst] getName]}]
  if {$cell ne "" && [string match SDFH* [[[$source getInst] getMaster] getName]]} {
    set kind flop_output
  } elseif {[dict exists $added $cell]} {
    set kind [dict get $added $cell]
  } else {
    set kind old_hop
  }
  dict lappend net_kinds $kind $name
}
set counts [lmap {kind names} $net_kinds {expr {"[llength $names] $kind"}}]
puts $report "# nets rerouted: [dict size $rerouted], each net that gained or lost a pin ([join $counts {, }])"
dict for {kind names} $net_kinds {
  foreach name $names {
    puts $report "rerouted $name $kind"
  }
}
close $report
puts "restitch: [llength $removed] cells removed, [dict size $added] added, [dict size $rerouted] nets rerouted"
