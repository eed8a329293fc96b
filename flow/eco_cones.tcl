source [file join [file dirname [info script]] setup.tcl]

# the patched rtl's netlist, and the registers whose next state the patch changes
set eco_netlist [setting ECO_NETLIST build/${design}_eco/synth/$design.v]
set registers_file [setting ECO_REGISTERS eco/registers.txt]
set cones_file [setting ECO_CONES build/${design}_eco/cones/cones.tcl]

foreach lef $lef_files {
  read_lef $lef
}
read_verilog $eco_netlist
link_design $design
set block [ord::get_db_block]

# register names without the suffix that synthesis appends for the flop's kind
proc base_name {name} {
  regsub {\$.*$} [string map {\\ {}} $name] {} base
  return $base
}

# * is the only wildcard, so that a bus index in brackets matches itself
proc name_match {pattern name} {
  return [string match [string map {\\ \\\\ [ \\[ ] \\] ? \\?} $pattern] $name]
}

proc is_boundary {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]}]
}

set patterns {}
set handle [open $registers_file]
foreach line [split [read $handle] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} {
    lappend patterns $line
  }
}
close $handle

set targets {}
foreach inst [$block getInsts] {
  if {![is_boundary $inst] || [[$inst getMaster] isBlock]} {
    continue
  }
  set base [base_name [$inst getName]]
  foreach pattern $patterns {
    if {[name_match $pattern $base]} {
      lappend targets $inst
      break
    }
  }
}
foreach pattern $patterns {
  if {![llength [lmap inst $targets {expr {[name_match $pattern [base_name [$inst getName]]] ? 1 : [continue]}}]]} {
    error "eco: no register of $eco_netlist matches $pattern"
  }
}

# net keys: a net driven inside a cone keeps its name, and a net driven by a register, a macro or a port is
# named by that source, which the routed database has under the same name
proc net_key {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[is_boundary $driver]} {
        return [list source [base_name [$driver getName]] [[$iterm getMTerm] getName]]
      }
      return [list cone [$net getName]]
    }
  }
  if {[llength [$net getBTerms]]} {
    return [list port [[lindex [$net getBTerms] 0] getName]]
  }
  error "eco: net [$net getName] has no driver"
}

# fan-in cones, walked back from each changed register's D pin to registers, macros and ports
set cone_cells [dict create]
set work {}
set connections {}
foreach flop $targets {
  set net [[$flop findITerm D] getNet]
  if {$net eq "NULL"} {
    error "eco: [$flop getName] has no D net"
  }
  lappend connections [list [base_name [$flop getName]] [net_key $net]]
  lappend work $net
}
set seen [dict create]
while {[llength $work]} {
  set net [lindex $work end]
  set work [lrange $work 0 end-1]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set key [net_key $net]
  if {[lindex $key 0] ne "cone"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $cone_cells [$inst getName]]} {
      continue
    }
    set pins {}
    foreach pin [$inst getITerms] {
      if {[$pin getSigType] in {POWER GROUND}} {
        continue
      }
      set pin_net [$pin getNet]
      if {$pin_net eq "NULL"} {
        continue
      }
      lappend pins [list [[$pin getMTerm] getName] [net_key $pin_net]]
      if {![$pin isOutputSignal]} {
        lappend work $pin_net
      }
    }
    dict set cone_cells [$inst getName] [list [[$inst getMaster] getName] $pins]
  }
}

file mkdir [file dirname $cones_file]
set out [open $cones_file w]
puts $out "# written by flow/eco_cones.tcl from $eco_netlist"
puts $out "set eco_connections [list $connections]"
puts $out "set eco_cells [list $cone_cells]"
close $out
puts "eco: [llength $targets] registers, [dict size $cone_cells] cells in their fan-in cones"
