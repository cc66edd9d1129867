# Scan chains, stitched by location

source flow/load.tcl
read_db $flow_dir/3_global.odb
read_sdc $sdc_file

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc driver_of {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# The source behind buffers and inverters, and behind clock gates on clocks
proc source_of {net} {
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [string match *dbBTerm $driver]} {
      return $driver
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1 || [is_scan_flop $inst]} {
      return $driver
    }
    set net [[lindex $inputs 0] getNet]
  }
}

proc domain_of {flop} {
  set clock_source [source_of [[$flop findITerm CLK] getNet]]
  if {$clock_source eq "NULL" || ![string match *dbBTerm $clock_source]} {
    error "scan: the clock of [$flop getName] comes from no port"
  }
  return [$clock_source getName]
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops by domain
set domains {}
set flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    dict set domains [$inst getName] [domain_of $inst]
    lappend flops $inst
  }
}

# Synchronizer pairs
# A first stage has an asynchronous port or a flop of the other domain within
# a few gates of its D (buffers and inverters not counted), and its QN reaches exactly one flop, the second stage.
# Held data of a qualified crossing reaches more than one.
proc cone_of {iterm direction depth} {
  set found {}
  set frontier [list [list [$iterm getNet] 0]]
  while {[llength $frontier]} {
    set frontier [lassign $frontier item]
    lassign $item net level
    if {$net eq "NULL" || $level >= $depth} {
      continue
    }
    if {$direction eq "back"} {
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        continue
      }
      if {[string match *dbBTerm $driver]} {
        lappend found $driver
        continue
      }
      set ends [list $driver]
    } else {
      set ends {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend ends $load
        }
      }
    }
    foreach end $ends {
      set inst [$end getInst]
      if {[is_scan_flop $inst] || [[$inst getMaster] isBlock]} {
        lappend found $inst
        continue
      }
      foreach next [$inst getITerms] {
        if {($direction eq "back" && [$next isInputSignal]) || ($direction ne "back" && [$next isOutputSignal])} {
          lappend frontier [list [$next getNet] [expr {$level + ([is_repeater $inst] ? 0 : 1)}]]
        }
      }
    }
  }
  return [lsort -unique $found]
}

set second_of {}
set is_second {}
foreach flop $flops {
  set domain [dict get $domains [$flop getName]]
  set foreign 0
  foreach source [cone_of [$flop findITerm D] back 3] {
    if {[string match *dbBTerm $source]} {
      foreach pattern $asynchronous_ports {
        if {[string match $pattern [$source getName]]} {
          set foreign 1
        }
      }
    } elseif {[is_scan_flop $source] && [dict get $domains [$source getName]] ne $domain} {
      set foreign 1
    }
  }
  if {!$foreign} {
    continue
  }
  set followers [cone_of [$flop findITerm QN] forward 3]
  if {[llength $followers] != 1 || ![is_scan_flop [lindex $followers 0]]
      || [dict get $domains [[lindex $followers 0] getName]] ne $domain} {
    continue
  }
  dict set second_of [$flop getName] [lindex $followers 0]
  dict set is_second [[lindex $followers 0] getName] 1
}

puts "scan: [dict size $second_of] flops kept ahead of their only follower: [lsort [dict keys $second_of]]"

# Units to order: single flops, and first stages with their second
# A synchronizer's first stage is always followed by its second, so that it
# feeds nothing but that flop (its D through the reset gate, and its scan
# input) and no chain ends on it. The second stage must not shift from its
# own D: that path passes the reset gate, whose reset input is itself on a
# chain and changes during the shift. Chains never cross clock domains.
set units {}
foreach flop $flops {
  set name [$flop getName]
  if {[dict exists $is_second $name]} {
    continue
  }
  set members [list $flop]
  if {[dict exists $second_of $name]} {
    lappend members [dict get $second_of $name]
  }
  lassign [centre_of $flop] x y
  dict lappend units [dict get $domains $name] [list $x $y $members]
}

# Serpentine order: bands across the die, alternating direction
proc serpentine {units band} {
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $unit]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

set band [expr {round($scan_band * $dbu)}]
set chains {}
set core_units [serpentine [dict get $units $core_clock_port] $band]
# The core chains are cut by flop count, a synchronizer's two stages being
# one unit, so that they end within 2 flops of one another
set core_flops 0
foreach unit $core_units {
  incr core_flops [llength [lindex $unit 2]]
}
set chain {}
set taken 0
set chain_index 0
foreach unit $core_units {
  lappend chain $unit
  incr taken [llength [lindex $unit 2]]
  if {$chain_index < $core_chains - 1 && $taken >= round(double($core_flops) * ($chain_index + 1) / $core_chains)} {
    lappend chains $chain
    set chain {}
    incr chain_index
  }
}
lappend chains $chain
lappend chains [serpentine [dict get $units $fabric_clock_port] $band]

# Stitching
set chain_index 0
foreach chain $chains {
  set previous_net [[$block findBTerm "scan_in\[$chain_index\]"] getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block "scan_in\[$chain_index\]"]
    [$block findBTerm "scan_in\[$chain_index\]"] connect $previous_net
  }
  set length 0
  foreach unit $chain {
    foreach flop [lindex $unit 2] {
      set scan_input [$flop findITerm SI]
      $scan_input connect $previous_net
      set previous_net [[$flop findITerm QN] getNet]
      incr length
    }
  }
  set scan_output [$block findBTerm "scan_out\[$chain_index\]"]
  set old_net [$scan_output getNet]
  if {$old_net ne "NULL"} {
    $scan_output disconnect
    set old_driver [driver_of $old_net]
    if {[llength [$old_net getITerms]] + [llength [$old_net getBTerms]] <= 1} {
      if {$old_driver ne "NULL" && [$old_driver getTypeName] eq "dbITerm"} {
        odb::dbInst_destroy [$old_driver getInst]
      }
      odb::dbNet_destroy $old_net
    }
  }
  $scan_output connect $previous_net
  puts "scan: chain $chain_index has $length flops"
  incr chain_index
}

write_db $flow_dir/4_stitched.odb
