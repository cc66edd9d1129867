# Netlist of the placed or the final design for the equivalence check,
# without the scan outputs, which the RTL leaves undriven

source flow/load.tcl
set stage placed
if {[info exists ::env(NETLIST_STAGE)]} {
  set stage $::env(NETLIST_STAGE)
}
set database $flow_dir/[dict get {placed 5_placed.odb final 10_final.odb} $stage]
set netlist_file $flow_dir/rbm_${stage}_equiv.v
if {[info exists ::env(NETLIST_DATABASE)]} {
  set database $::env(NETLIST_DATABASE)
  set netlist_file $::env(NETLIST_FILE)
}
read_db $database

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
# Clock gate clones folded onto their gates
# The equivalence checker pairs each register with a clock gate of the
# synthesized netlist and finds no partner behind a clone, the layout's copy
# of a gate for a far cluster of its registers. A clone is folded only where
# its CLK, ENA and SE pins carry the same signals as its gate's (below), so
# it gates exactly as the gate does. Sign-off's equiv reads the netlist with its
# clones.
proc buffered_source {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return [list $net $inverted]
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^INV} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^(BUF|HB)} $master]} {
      return [list $net $inverted]
    }
    set net [[$driver findITerm A] getNet]
  }
  error "write_netlist: no source within 64 buffers and inverters behind [$net getName]"
}

# Two nets carry the same signal when they come from one net through
# buffers and inverters with the same number of inversions, or from two
# cells of the same function whose inputs carry the same signals. Repair
# copies a gate in front of a clone's enable at times, so the clone's enable
# and its gate's come from such a pair.
proc function_of {master} {
  regsub {x[0-9p]+f?_ASAP7_75t_[A-Z]+$} $master {} function
  return $function
}

proc same_signal {net_a net_b depth} {
  lassign [buffered_source $net_a] source_a inverted_a
  lassign [buffered_source $net_b] source_b inverted_b
  if {$inverted_a != $inverted_b} {
    return 0
  }
  if {$source_a eq $source_b} {
    return 1
  }
  if {$depth == 0} {
    return 0
  }
  set drivers {}
  foreach source [list $source_a $source_b] {
    set driver NULL
    foreach iterm [$source getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    lappend drivers $driver
  }
  lassign $drivers driver_a driver_b
  if {$driver_a eq "NULL" || $driver_b eq "NULL"} {
    return 0
  }
  set function [function_of [[$driver_a getMaster] getName]]
  if {$function ne [function_of [[$driver_b getMaster] getName]] || [regexp {^(DFF|SDF|ICG|DHL|DLL|TIE)} $function]} {
    return 0
  }
  foreach iterm [$driver_a getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set other [$driver_b findITerm [[$iterm getMTerm] getName]]
    if {$other eq "NULL" || [$iterm getNet] eq "NULL" || [$other getNet] eq "NULL"
        || ![same_signal [$iterm getNet] [$other getNet] [expr {$depth - 1}]]} {
      return 0
    }
  }
  return 1
}

# Failing that, the two nets carry the same signal when they compute the
# same function of the nets at their base: the nets that both cones share
# and those where a cone ends, at one to cone_depth cells, at most
# cone_leaves of them, every assignment tried. Repair rebuilds the logic in front of a
# clone's enable at times.
set cone_depth 6
set cone_leaves 12

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc pin_function {iterm} {
  set port [get_lib_pins -quiet [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]]
  if {[llength $port] != 1} {
    return ""
  }
  set function [get_property [lindex $port 0] function]
  if {[regexp {\^} $function]} {
    return ""
  }
  return $function
}

proc cone_nets {net depth} {
  set nets [list $net]
  set frontier [list $net]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach item $frontier {
      set driver [driver_pin $item]
      if {$driver eq "NULL" || [pin_function $driver] eq ""} {
        continue
      }
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set frontier [lsort -unique $next]
    lappend nets {*}$frontier
  }
  return [lsort -unique $nets]
}

proc cone_expression {net depth base} {
  set driver [driver_pin $net]
  set function [expr {$driver eq "NULL" ? "" : [pin_function $driver]}]
  if {$depth == 0 || $function eq "" || [lsearch -exact -sorted $base $net] >= 0} {
    return [list "\$level([$net getName])" [list [$net getName]]]
  }
  set inst [$driver getInst]
  set expression ""
  set leaves {}
  foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[()!*+01]} $function] {
    switch -- $token {
      * { append expression " && " }
      + { append expression " || " }
      ( - ) - ! - 0 - 1 { append expression $token }
      default {
        set input [$inst findITerm $token]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
          return [list "\$level([$net getName])" [list [$net getName]]]
        }
        lassign [cone_expression [$input getNet] [expr {$depth - 1}] $base] part part_leaves
        append expression "($part)"
        lappend leaves {*}$part_leaves
      }
    }
  }
  return [list $expression [lsort -unique $leaves]]
}

proc same_function {net_a net_b} {
  for {set depth 1} {$depth <= $::cone_depth} {incr depth} {
    if {[same_function_to $net_a $net_b $depth]} {
      return 1
    }
  }
  return 0
}

proc same_function_to {net_a net_b depth} {
  set nets_a [cone_nets $net_a $depth]
  set nets_b [cone_nets $net_b $depth]
  set base {}
  foreach net $nets_a {
    if {[lsearch -exact $nets_b $net] >= 0} {
      lappend base $net
    }
  }
  set base [lsort $base]
  lassign [cone_expression $net_a $depth $base] expression_a leaves_a
  lassign [cone_expression $net_b $depth $base] expression_b leaves_b
  set leaves [lsort -unique [concat $leaves_a $leaves_b]]
  if {[llength $leaves] > $::cone_leaves} {
    return 0
  }
  # Net names hold brackets, so the expressions index the base by number
  set names {}
  set index 0
  foreach name $leaves {
    lappend names "\$level($name)" "\$level($index)"
    incr index
  }
  set expression_a [string map $names $expression_a]
  set expression_b [string map $names $expression_b]
  for {set pattern 0} {$pattern < (1 << [llength $leaves])} {incr pattern} {
    for {set index 0} {$index < [llength $leaves]} {incr index} {
      set level($index) [expr {($pattern >> $index) & 1}]
    }
    if {[expr $expression_a] != [expr $expression_b]} {
      return 0
    }
  }
  return 1
}

# A clone of a gate that another gate clocks reaches its gate's clock only
# once the clone of that other gate is folded, so the clones are folded in
# passes until a pass folds none.
proc fold_clone {block clone} {
  regexp {^(.*)_clone_[0-9]+$} [$clone getName] -> gate_name
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]] || ![string match ICG* [[$clone getMaster] getName]]} {
    return "[$clone getName] is not a clock gate clone of a clock gate"
  }
  foreach pin {CLK ENA SE} {
    set gate_net [[$gate findITerm $pin] getNet]
    set clone_net [[$clone findITerm $pin] getNet]
    if {$gate_net eq "NULL" || $clone_net eq "NULL"
        || !([same_signal $gate_net $clone_net 3] || [same_function $gate_net $clone_net])} {
      return "[$clone getName] $pin does not reach the net of $gate_name $pin"
    }
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set clone_gated_net [[$clone findITerm GCLK] getNet]
  foreach iterm [$clone_gated_net getITerms] {
    if {[$iterm getInst] ne $clone} {
      $iterm disconnect
      $iterm connect $gated_net
    }
  }
  odb::dbInst_destroy $clone
  odb::dbNet_destroy $clone_gated_net
  return ""
}

set clones {}
foreach inst [$block getInsts] {
  if {[regexp {_clone_[0-9]+$} [$inst getName]]} {
    lappend clones $inst
  }
}
set clones_folded 0
while {[llength $clones]} {
  set left {}
  set reasons {}
  foreach clone $clones {
    set reason [fold_clone $block $clone]
    if {$reason eq ""} {
      incr clones_folded
    } else {
      lappend left $clone
      lappend reasons $reason
    }
  }
  if {[llength $left] == [llength $clones]} {
    error "write_netlist: [lindex $reasons 0] ([llength $left] clones left unfolded)"
  }
  set clones $left
}
puts "write_netlist: $clones_folded clock gate clones folded onto their gates"

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $netlist_file
