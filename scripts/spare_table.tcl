# Spare groups of a routed DEF: place, cells, flop clocks, cells in use

source flow/settings.tcl
if {[info exists ::env(SPARE_DEF)]} {
  set def_file $::env(SPARE_DEF)
} else {
  set def_file $flow_dir/rbm_final.def
}
if {[info exists ::env(SPARE_TABLE)]} {
  set table_file $::env(SPARE_TABLE)
} else {
  set table_file $flow_dir/reports/spare_table.rst
}
if {![file exists $def_file]} {
  puts "spare_table: FAIL $def_file does not exist"
  exit 1
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures {}

proc fail {text} {
  lappend ::failures $text
}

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

# Clock port and the clock gates on the way to it, through the tree's
# buffers and inverters, as {port gates}; the port is empty where the trace
# ends at anything else
proc clock_source {net} {
  set gates {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list "" $gates]
    }
    if {[string match *dbBTerm $driver]} {
      return [list [$driver getName] $gates]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend gates [$inst getName]
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list "" $gates]
    }
  }
  return [list "" $gates]
}

# Groups by name
set groups {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $spare_pattern $name]} {
    continue
  }
  if {![regexp {^spare_(.+_[0-9]+)_([a-z0-9]+_[0-9]+)$} $name -> group cell]} {
    fail "$name belongs to no group"
    continue
  }
  dict lappend groups $group $inst
}

set rows {}
foreach {unit pattern count} $spare_units {
  for {set index 0} {$index < $count} {incr index} {
    set group ${unit}_$index
    if {![dict exists $groups $group]} {
      fail "group spare_$group is missing"
      continue
    }
    set members [dict get $groups $group]
    set x_min Inf
    set y_min Inf
    set tie_net NULL
    foreach inst $members {
      set box [$inst getBBox]
      set x_min [expr {min($x_min, [$box xMin])}]
      set y_min [expr {min($y_min, [$box yMin])}]
      if {[[$inst getMaster] getName] eq $spare_tie_cell} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal]} {
            set tie_net [$iterm getNet]
          }
        }
      }
    }

    # Flop clocks, and cells whose pins have left the tie net or drive a load
    set clocks {}
    set gate_names {}
    set cell_names {}
    set used {}
    set ungated 0
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $members] {
      set cell [string range [$inst getName] [string length spare_${group}_] end]
      set master [$inst getMaster]
      lappend cell_names "$cell [$master getName]"
      if {[$master getName] eq $spare_tie_cell} {
        continue
      }
      set in_use 0
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        set net [$iterm getNet]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$mterm getIoType] eq "OUTPUT"} {
          if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            set in_use 1
          }
        } elseif {[$mterm getSigType] eq "CLOCK"} {
          if {$net eq "NULL"} {
            fail "spare_$group: $cell has no clock"
            lappend clocks "$cell open"
            continue
          }
          lassign [clock_source $net] port gates
          if {$port eq ""} {
            fail "spare_$group: the clock of $cell comes from no clock port"
            lappend clocks "$cell on [$net getName] (no port)"
          } elseif {[llength $gates]} {
            lappend clocks "$cell on [$net getName] ($port, gated)"
            lappend gate_names "$cell behind [join $gates {, }]"
          } else {
            lappend clocks "$cell on [$net getName] ($port)"
            incr ungated
          }
        } elseif {$net eq "NULL" || $net ne $tie_net} {
          set in_use 1
        }
      }
      if {$in_use} {
        lappend used $cell
      }
    }
    if {!$ungated} {
      fail "spare_$group has no flop on an ungated clock"
    }
    puts [format "spare_table: spare_%s at (%.3f, %.3f) um: %s; clocks: %s%s" $group \
      [expr {double($x_min) / $dbu}] [expr {double($y_min) / $dbu}] [join $cell_names {, }] [join $clocks {, }] \
      [expr {[llength $gate_names] ? "; [join $gate_names {, }]" : ""}]]
    lappend rows [list spare_$group $pattern [format "%.1f, %.1f" [expr {double($x_min) / $dbu}] [expr {double($y_min) / $dbu}]] \
      [llength $members] $clocks [expr {[llength $used] ? [join $used {, }] : "-"}]]
  }
}
set expected [lmap row $rows {lindex $row 0}]
foreach group [dict keys $groups] {
  if {"spare_$group" ni $expected} {
    fail "spare_$group is not a group of the settings"
  }
}

# Table in the documents' layout: one line a flop clock
set headings {group near "location (um)" cells "flop clocks" "in use"}
set widths [lmap heading $headings {string length $heading}]
set lines {}
foreach row $rows {
  lassign $row group pattern location count clocks used
  set first [list "``$group``" "``$pattern``" $location $count [lindex $clocks 0] $used]
  lappend lines $first
  foreach clock [lrange $clocks 1 end] {
    lappend lines [list "" "" "" "" $clock ""]
  }
}
foreach line $lines {
  set index 0
  foreach field $line {
    lset widths $index [expr {max([lindex $widths $index], [string length $field])}]
    incr index
  }
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
proc table_line {fields widths} {
  set padded {}
  foreach field $fields width $widths {
    lappend padded [format "%-*s" $width $field]
  }
  return [string trimright [join $padded "  "]]
}
set text [list $rule [table_line $headings $widths] $rule]
foreach line $lines {
  lappend text [table_line $line $widths]
}
lappend text $rule
file mkdir [file dirname $table_file]
set handle [open $table_file w]
puts $handle [join $text "\n"]
close $handle
puts [join $text "\n"]

set cells [tcl::mathop::+ 0 {*}[lmap row $rows {lindex $row 3}]]
puts "spare_table: [llength $rows] groups, $cells cells, from $def_file, table in $table_file"
foreach failure $failures {
  puts "spare_table: FAIL $failure"
}
if {[llength $failures]} {
  puts "spare_table: FAIL, [llength $failures] faults in $def_file"
  exit 1
}
puts "spare_table: PASS, every group stands with a flop on an ungated clock"
