# Hold delay cells of a database, by the kind of endpoint they pad

source flow/settings.tcl
if {[info exists ::env(HOLD_DATABASE)]} {
  set database $::env(HOLD_DATABASE)
} else {
  set database $flow_dir/10_final.odb
}

proc give_up {text} {
  puts "count_hold_cells: FAIL $text"
  exit 1
}

if {![file isfile $database]} {
  give_up "$database does not exist"
}
if {[catch {read_db $database} message]} {
  give_up "cannot read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up "$database holds no block"
}

proc is_hold_cell {inst} {
  return [string match HB* [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Kind of a load that is not a buffer
proc kind_of {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[string match ICG* [$master getName]]} {
    return [expr {$pin in {ENA SE} ? "gate_enable" : "other"}]
  }
  if {[$master isSequential]} {
    switch -- $pin {
      SI {return scan}
      D {return data}
    }
  }
  return other
}

# Endpoints behind a net, through buffers and hold cells
proc ends_of {net} {
  set kinds {}
  set frontier [list $net]
  set seen {}
  while {[llength $frontier]} {
    set frontier [lassign $frontier net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} {
        lappend kinds port
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend frontier [$output getNet]
          }
        }
      } else {
        lappend kinds [kind_of $iterm]
      }
    }
  }
  return [lsort -unique $kinds]
}

# A cell whose ends are of more than one kind counts under the first of
# them in this order, and one that reaches nothing under other.
set kinds {scan data macro gate_enable port other}
set labels {scan "scan input" data "data input" macro "macro pin" gate_enable "clock gate enable" port port other other}
set counts [dict create]
foreach kind $kinds {
  dict set counts $kind 0
}
set mixed 0
set total 0
foreach inst [$block getInsts] {
  if {![is_hold_cell $inst]} {
    continue
  }
  incr total
  set ends {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set ends [concat $ends [ends_of [$iterm getNet]]]
    }
  }
  set ends [lsort -unique $ends]
  if {[llength $ends] > 1} {
    incr mixed
  }
  set chosen other
  foreach kind $kinds {
    if {$kind in $ends} {
      set chosen $kind
      break
    }
  }
  dict incr counts $chosen
}

foreach kind $kinds {
  puts [format "count_hold_cells: %-18s %6d" [dict get $labels $kind] [dict get $counts $kind]]
}
puts [format "count_hold_cells: %-18s %6d (%d reach ends of more than one kind) in %s" total $total $mixed $database]
if {!$total} {
  give_up "no hold cell in $database"
}
