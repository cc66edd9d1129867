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
# its CLK, ENA and SE pins reach the same nets as its gate's through buffers
# and inverters alone, with the same number of inversions, so it gates
# exactly as the gate does. Sign-off's equiv reads the netlist with its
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
    if {$gate_net eq "NULL" || $clone_net eq "NULL" || [buffered_source $gate_net] ne [buffered_source $clone_net]} {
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
