# Supply-feed contract of the block: sign-off's [power] sources
#
# Finds every strap of every supply net (POWER and GROUND) on the top supply
# layer of the routed DEF, and puts feed points on each: one at each end and
# the rest evenly between them, so that neighbouring points are no more than
# FEED_PITCH um apart. FEED_PITCH=ends gives the two ends alone. Writes a
# sign-off include with the [power] sources and nothing else.
#
#   FEED_DEF=build/flow/rbm_final.def FEED_PITCH=38 FEED_TOML=signoff/rbm_feed.toml \
#     openroad -no_init -exit scripts/power_feed.tcl
#
# A point is the centre of a square as wide as the strap (sign-off's source
# there is that square), so an end point lies half a strap width inside the
# strap's end. The points between the ends stand on the net's vias from the
# strap down to the layer below (FEED_ALIGN=vias, the default), so that the
# top level's via lands over a via of the block's grid and the current enters
# the layer below without running along the strap: the fewest such vias that
# leave no gap wider than FEED_PITCH, chosen to make the widest gap as small
# as it can be with that many. Where the vias cannot meet the pitch, or with
# FEED_ALIGN=none, the points are spread evenly, as few as meet it. Gaps are
# measured between centres along the strap and compared with FEED_PITCH at
# 0.01 um. Points lie on the manufacturing grid.

source flow/settings.tcl

set def_file $::env(FEED_DEF)
set pitch $::env(FEED_PITCH)
set out_file $::env(FEED_TOML)
set align vias
if {[info exists ::env(FEED_ALIGN)] && $::env(FEED_ALIGN) ne ""} {
  set align $::env(FEED_ALIGN)
}
if {$align ni {vias none}} {
  puts "power_feed: FEED_ALIGN must be vias or none, not '$align'"
  exit 1
}
set command "FEED_DEF=$def_file FEED_PITCH=$pitch FEED_TOML=$out_file openroad -no_init -exit scripts/power_feed.tcl"
if {$align ne "vias"} {
  set command "FEED_ALIGN=$align $command"
}
if {[info exists ::env(FEED_COMMAND)] && $::env(FEED_COMMAND) ne ""} {
  set command "$::env(FEED_COMMAND) (that is, $command)"
}
if {$pitch ne "ends" && !([string is double -strict $pitch] && $pitch > 0)} {
  puts "power_feed: FEED_PITCH must be a length in um or 'ends', not '$pitch'"
  exit 1
}

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set grid [$tech getManufacturingGrid]
if {$grid <= 0} {
  set grid 1
}

proc um {value} {
  return [format "%.3f" [expr {double($value) / $::dbu}]]
}

# Supply nets, and the highest routing layer that any of them has a strap on
set supply_nets {}
set top_level 0
set top_layer ""
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  lappend supply_nets $net
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        set top_level [$layer getRoutingLevel]
        set top_layer [$layer getName]
      }
    }
  }
}
if {$supply_nets eq "" || $top_layer eq ""} {
  puts "power_feed: no supply net with straps in $def_file"
  exit 1
}

# Straps of a net on the top layer: its wires there, with touching pieces of
# one line (same width and centre across the strap) joined end to end
proc straps_of {net layer_name} {
  set pieces {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
      if {$y1 - $y0 >= $x1 - $x0} {
        lappend pieces [list V $x0 $x1 $y0 $y1]
      } else {
        lappend pieces [list H $y0 $y1 $x0 $x1]
      }
    }
  }
  # sort by direction, cross position, then start along the strap
  set pieces [lsort -index 3 -integer $pieces]
  set pieces [lsort -index 2 -integer $pieces]
  set pieces [lsort -index 1 -integer $pieces]
  set pieces [lsort -index 0 $pieces]
  set straps {}
  foreach piece $pieces {
    lassign $piece dir c0 c1 lo hi
    if {$straps ne ""} {
      lassign [lindex $straps end] pdir pc0 pc1 plo phi
      if {$pdir eq $dir && $pc0 == $c0 && $pc1 == $c1 && $lo <= $phi} {
        lset straps end [list $dir $c0 $c1 $plo [expr {max($phi, $hi)}]]
        continue
      }
    }
    lappend straps $piece
  }
  return $straps
}

# Positions along each strap of the net's vias from the top layer down: a
# dict from the strap's index in straps to the sorted positions
proc crossings_of {net layer_name straps} {
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL" || $via eq ""} {
        set via [$box getBlockVia]
      }
      if {[[$via getTopLayer] getName] ne $layer_name} {
        continue
      }
      set ::below [[$via getBottomLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set index 0
      foreach strap $straps {
        lassign $strap dir c0 c1 lo hi
        if {$dir eq "V" && $c0 <= $x && $x <= $c1 && $lo <= $y && $y <= $hi} {
          dict lappend found $index $y
        } elseif {$dir eq "H" && $c0 <= $y && $y <= $c1 && $lo <= $x && $x <= $hi} {
          dict lappend found $index $x
        }
        incr index
      }
    }
  }
  dict for {index positions} $found {
    dict set found $index [lsort -integer -unique $positions]
  }
  return $found
}

# Points along a strap from first to last: the ends, and count - 1 points
# evenly between them
proc spread {first last count} {
  set points [list $first]
  set span [expr {double($last - $first)}]
  for {set k 1} {$k < $count} {incr k} {
    lappend points [snap [expr {$first + $span * $k / $count}]]
  }
  lappend points $last
  return [lsort -real -unique $points]
}

# The ends and the fewest of positions (the vias) between them that leave no
# gap wider than limit, chosen so that the widest gap is the smallest it can
# be with that many; an empty list where the positions cannot meet the limit
proc on_positions {first last positions limit} {
  set c [list $first]
  foreach position $positions {
    if {$position > $first && $position < $last} {
      lappend c $position
    }
  }
  lappend c $last
  set m [expr {[llength $c] - 1}]
  # best(j): the smallest widest gap from c(0) to c(j) in the current count
  # of gaps, and the points that give it
  for {set j 0} {$j <= $m} {incr j} {
    set best($j) [list inf {}]
  }
  set best(0) [list 0 [list $first]]
  for {set count 1} {$count <= $m} {incr count} {
    for {set j $m} {$j >= 1} {incr j -1} {
      set choice [list inf {}]
      for {set i 0} {$i < $j} {incr i} {
        lassign $best($i) gap points
        if {$gap eq "inf"} {
          continue
        }
        set wider [expr {max($gap, [lindex $c $j] - [lindex $c $i])}]
        if {[lindex $choice 0] eq "inf" || $wider < [lindex $choice 0]} {
          set choice [list $wider [concat $points [list [lindex $c $j]]]]
        }
      }
      set best($j) $choice
    }
    set best(0) [list inf {}]
    lassign $best($m) gap points
    if {$gap ne "inf" && round($gap / double($::dbu) * 100.0) / 100.0 <= $limit} {
      return $points
    }
  }
  return {}
}

proc widest_gap {points} {
  set gap 0
  for {set k 1} {$k < [llength $points]} {incr k} {
    set gap [expr {max($gap, [lindex $points $k] - [lindex $points [expr {$k - 1}]])}]
  }
  return $gap
}

proc snap {value} {
  return [expr {round(double($value) / $::grid) * $::grid}]
}

set toml_lines {}
set summary {}
foreach net $supply_nets {
  set name [$net getName]
  set straps [straps_of $net $top_layer]
  set crossings [crossings_of $net $top_layer $straps]
  set points {}
  set gaps {}
  set index 0
  foreach strap $straps {
    lassign $strap dir c0 c1 lo hi
    set width [expr {$c1 - $c0}]
    set centre [snap [expr {($c0 + $c1) / 2.0}]]
    set first [snap [expr {$lo + $width / 2.0}]]
    set last [snap [expr {$hi - $width / 2.0}]]
    set positions {}
    if {$align eq "vias" && [dict exists $crossings $index]} {
      set positions [dict get $crossings $index]
    }
    incr index
    set along [list $first $last]
    if {$pitch ne "ends" && $last > $first} {
      # On the vias where they can meet the pitch, else evenly
      set along [on_positions $first $last $positions $pitch]
      if {$along eq ""} {
        for {set count 1} {$count <= 100000} {incr count} {
          set along [spread $first $last $count]
          if {round([widest_gap $along] / double($dbu) * 100.0) / 100.0 <= $pitch} {
            break
          }
        }
      }
    }
    lappend gaps [expr {[widest_gap $along] / double($dbu)}]
    foreach position $along {
      if {$dir eq "V"} {
        lappend points [list [um $centre] [um $position]]
      } else {
        lappend points [list [um $position] [um $centre]]
      }
    }
  }
  set gap_max [expr {max(0.0, [tcl::mathfunc::max 0.0 {*}$gaps])}]
  set per_strap [expr {[llength $points] / max(1, [llength $straps])}]
  if {[llength $points] != $per_strap * [llength $straps]} {
    set per_strap "$per_strap or more"
  }
  lappend summary [format "%s: %d straps on %s, %d points (%s a strap), widest gap %.3f um" \
    $name [llength $straps] $top_layer [llength $points] $per_strap $gap_max]
  set rows {}
  foreach point $points {
    lappend rows "  \[\"$top_layer\", [lindex $point 0], [lindex $point 1]\],"
  }
  lappend toml_lines "sources.$name = \["
  lappend toml_lines {*}$rows
  lappend toml_lines "\]"
}

set f [open $out_file w]
puts $f "# Generated by scripts/power_feed.tcl from $def_file; do not edit, regenerate:"
puts $f "#   $command"
puts $f "#"
puts $f "# Supply-feed contract: the top level joins every supply strap on $top_layer at"
if {$pitch eq "ends"} {
  puts $f "# both of its ends and nowhere else. Sign-off feeds the drop at those points."
} elseif {$align eq "vias" && [info exists ::below]} {
  puts $f "# the points below, each strap's two ends and, between them, points over the"
  puts $f "# block's own vias from the strap down to $::below, no more than $pitch um apart"
  puts $f "# (centre to centre, compared at 0.01 um). The top may join at more points,"
  puts $f "# never at fewer or others: sign-off feeds the drop at these points alone."
} else {
  puts $f "# the points below, each strap's two ends and points evenly between them, no"
  puts $f "# more than $pitch um apart (centre to centre, compared at 0.01 um). The top may"
  puts $f "# join at more points, never at fewer or others: sign-off feeds the drop at"
  puts $f "# these points alone."
}
foreach line $summary {
  puts $f "#   $line"
}
puts $f ""
puts $f "\[power\]"
foreach line $toml_lines {
  puts $f $line
}
close $f
foreach line $summary {
  puts "power_feed: $line"
}
puts "power_feed: wrote $out_file"
