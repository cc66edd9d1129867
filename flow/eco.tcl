# Functional ECO: the patched RTL's changed cones copied into the routed database

source flow/load_corners.tcl
source flow/report_stage.tcl
set eco_dir $::env(ECO_FLOW_DIR)
file mkdir $eco_dir
read_db $flow_dir/10_final.odb
set block [ord::get_db_block]
set db [ord::get_db]

set ::clock_tree_built 1
read_sdc -mode func $sdc_file
set_propagated_clock [all_clocks]
read_sdc -mode shift $shift_sdc_file
set_mode shift
set_propagated_clock [all_clocks]
define_scene slow_shift -mode shift -liberty $liberty_files
define_scene fast_shift -mode shift -liberty $fast_liberty_files
set_mode func
source flow/rc.tcl
set_dont_use $dont_use_cells
set extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
set route_args [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer]

# Base state
set before {}
set was_dont_touch {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[$inst isDoNotTouch]} {
    lappend was_dont_touch [$inst getName]
  }
}
# Every base cell stays LOCKED through placement, repair and routing and
# gets its own status back at the end. dont_touch alone keeps sizes but not
# places: the stand-in ECO's repair step moved 328 PLACED base cells.
set base_status {}
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  if {$status in {PLACED FIRM} && [[$inst getMaster] getName] ni $filler_cells} {
    dict set base_status [$inst getName] $status
    $inst setPlacementStatus LOCKED
  }
}
set fillers_before 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    incr fillers_before
  }
}

# Changed cones
# The base layout's netlist and the new synthesized one are compared cone by
# cone, and the cells of the new netlist's changed cones are listed with the
# base gate that computes the same net, where one does. The layout is
# compared, not its synthesized netlist, because the layout's repair rewired
# gates under their synthesized names: 148 of the 40,684 that keep name and
# family compute another function in release 1.3's layout.
set changes $eco_dir/changes.tsv
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $eco_dir/base.v
exec python3 scripts/eco_cones --gate-names $netlist $eco_dir/base.v $eco_netlist $changes {*}$liberty_files \
  >@ stdout 2>@ stderr

set registers {}
set clock_gates {}
set reclocked {}
set gone_registers {}
set endpoints {}
set nets {}
set cells {}
set handle [open $changes r]
foreach line [split [read $handle] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    clockgate { lappend clock_gates [lrange $fields 1 end] }
    register { lappend registers [lrange $fields 1 end] }
    reclock { lappend reclocked [lrange $fields 1 end] }
    gone { lappend gone_registers [lindex $fields 1] }
    endpoint { lappend endpoints [lrange $fields 1 end] }
    net { dict set nets [lindex $fields 1] [lrange $fields 2 end] }
    cell { dict set cells [lindex $fields 1] [lrange $fields 2 end] }
    default { error "eco: unread line in $changes: $line" }
  }
}
close $handle

# Slack of the base gates that the new cones may reuse
# A new cone that reads a late base net adds its own depth behind it: on
# release 1.4's revised patches the worst path ran 1,216 ps through base
# gates to a reused net that had 74.8 ps of slack in the base, and 150 ps of
# new cells after it missed setup at SS by 62.3 ps. Such a net is computed
# by the new netlist's own cells instead.
set eco_reuse_slack 200
extract_parasitics {*}$extract_args -for_timing
set reuse_slack {}
set late_reuse 0
dict for {net entry} $nets {
  lassign $entry kind cell pin old_inst old_pin
  if {$kind ne "gate" || $old_inst eq "-"} {
    continue
  }
  set base_pin [get_pins -quiet $old_inst/$old_pin]
  set slack [expr {[llength $base_pin] ? [get_property $base_pin slack_max] : "none"}]
  if {![string is double -strict $slack] && $slack ne "INF"} {
    set slack -1e9
  }
  if {$slack ne "INF" && $slack < $eco_reuse_slack} {
    incr late_reuse
  }
  dict set reuse_slack $old_inst/$old_pin $slack
}
puts "eco: [dict size $reuse_slack] base nets to reuse, $late_reuse of them under $eco_reuse_slack ps of setup slack and computed anew"

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst $name]
  }
  return $inst
}

proc family {master} {
  if {[regexp {^(.*?)x[0-9p]+f?_ASAP7_75t_(L|R|SL)$} $master -> base]} {
    return $base
  }
  return $master
}

proc safe_name {name} {
  return [regsub -all {[^A-Za-z0-9_]} $name _]
}

proc pin_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] eco_[safe_name [[$iterm getInst] getName]_[[$iterm getMTerm] getName]]]
    $iterm connect $net
  }
  return $net
}

# The input port's own buffer drives the logic, so that the port keeps one load
proc port_logic_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "eco: no port $port in the database"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    foreach iterm [[[lindex $loads 0] getInst] getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getNet]
      }
    }
  }
  return $net
}

# New cells, their nets and every net that changes its pins
set added_cells {}
set touched_nets {}
set reused 0
set resolved {}

proc resolve {net} {
  global resolved nets cells added_cells touched_nets reused block db reuse_slack eco_reuse_slack
  if {[dict exists $resolved $net]} {
    return [dict get $resolved $net]
  }
  if {![dict exists $nets $net]} {
    error "eco: net $net of the new netlist is not in the list of changes"
  }
  lassign [dict get $nets $net] kind what name pin old_inst old_pin old_family
  if {$kind eq "leaf"} {
    lassign [dict get $nets $net] kind what name pin
    if {$what eq "port"} {
      set found [port_logic_net $name]
    } else {
      set inst [find_inst $name]
      if {$inst eq "NULL"} {
        error "eco: $what $name of the new netlist is not in the database"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "eco: $name has no pin $pin"
      }
      set found [pin_net $iterm]
    }
    dict set resolved $net $found
    return $found
  }
  lassign [dict get $nets $net] kind cell pin old_inst old_pin old_family
  if {$old_inst ne "-" && ([dict get $reuse_slack $old_inst/$old_pin] eq "INF"
      || [dict get $reuse_slack $old_inst/$old_pin] >= $eco_reuse_slack)} {
    set inst [find_inst $old_inst]
    if {$inst ne "NULL" && [family [[$inst getMaster] getName]] eq $old_family} {
      set iterm [$inst findITerm $old_pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        incr reused
        dict set resolved $net [$iterm getNet]
        return [$iterm getNet]
      }
    }
  }
  lassign [dict get $cells $cell] master_name connections
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master eco_[safe_name $cell]]
  lappend added_cells [$inst getName]
  set inputs {}
  foreach connection [split $connections " "] {
    lassign [split $connection =] cell_pin cell_net
    set iterm [$inst findITerm $cell_pin]
    if {[$iterm isOutputSignal]} {
      set new_net [odb::dbNet_create $block eco_[safe_name $cell_net]]
      $iterm connect $new_net
      dict set resolved $cell_net $new_net
      lappend touched_nets [$new_net getName]
    } else {
      lappend inputs $iterm $cell_net
    }
  }
  foreach {iterm cell_net} $inputs {
    set input_net [resolve $cell_net]
    $iterm connect $input_net
    lappend touched_nets [$input_net getName]
  }
  return [dict get $resolved $net]
}

# New clock gates
# A clock gate that the base has no counterpart for is a new cell. Its
# clock input joins the leaf of the base's tree nearest to it once it has a
# place, and its test enable the scan enable of the nearest base gate.
set new_gates {}
foreach entry $clock_gates {
  lassign $entry name master_name leaf_nets
  set inst [odb::dbInst_create $block [$db findMaster $master_name] eco_[safe_name $name]]
  lappend added_cells [$inst getName]
  set gated_net [odb::dbNet_create $block eco_[safe_name $name]_GCLK]
  [$inst findITerm GCLK] connect $gated_net
  lappend touched_nets [$gated_net getName]
  dict set new_gates $name [list [$inst getName] $gated_net $leaf_nets]
}
puts "eco: [llength $clock_gates] new clock gates"

# New registers take the clock net of a register that shares their clock,
# or the output of their new clock gate. Each is the scan twin of the flop
# that synthesis chose, as the base's flops are, and joins a scan chain once
# it has a place.
proc scan_twin {master_name} {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    error "eco: new register master $master_name has no scan twin"
  }
  return SDFHx${drive}_ASAP7_75t_$vt
}
set new_registers {}
foreach entry $registers {
  lassign $entry name master_name sibling gate
  set master_name [scan_twin $master_name]
  if {$gate ne "-"} {
    set clock_net [lindex [dict get $new_gates $gate] 1]
  } else {
    set sibling_inst [find_inst $sibling]
    if {$sibling_inst eq "NULL"} {
      error "eco: register $sibling is not in the database"
    }
    set clock_net [[$sibling_inst findITerm CLK] getNet]
  }
  set inst [odb::dbInst_create $block [$db findMaster $master_name] [db_name $name]]
  lappend added_cells [$inst getName]
  lappend new_registers [$inst getName]
  [$inst findITerm CLK] connect $clock_net
  lappend touched_nets [$clock_net getName]
}

# Registers that the new netlist no longer gates take the clock net in
# front of their gate, and the gate goes with the sweep once it drives
# nothing.
set swept_from {}
foreach entry $reclocked {
  lassign $entry name gate
  set inst [find_inst $name]
  set gate_inst [find_inst $gate]
  if {$inst eq "NULL" || $gate_inst eq "NULL"} {
    error "eco: register $name or its clock gate $gate is not in the database"
  }
  set clock_iterm [$inst findITerm CLK]
  set gated_net [$clock_iterm getNet]
  set clock_net [[$gate_inst findITerm CLK] getNet]
  $clock_iterm disconnect
  $clock_iterm connect $clock_net
  lappend swept_from [$gated_net getName]
  lappend touched_nets [$gated_net getName] [$clock_net getName]
}
puts "eco: [llength $reclocked] registers taken from their clock gate"

# Endpoints moved to the new cones
set moved_endpoints 0
set same_endpoints 0
foreach entry $endpoints {
  lassign $entry kind name pin net
  if {$kind eq "port"} {
    set bterm [$block findBTerm $name]
    set iterm NULL
    foreach driver [[$bterm getNet] getITerms] {
      if {[$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set iterm [[$driver getInst] findITerm A]
      }
    }
    if {$iterm eq "NULL"} {
      error "eco: output port $name has no port buffer"
    }
  } else {
    # Synthesis names a new gate as it may name a base gate
    if {$kind eq "new_icg"} {
      set name [lindex [dict get $new_gates $name] 0]
    }
    set inst [find_inst $name]
    if {$inst eq "NULL"} {
      error "eco: $kind $name is not in the database"
    }
    set iterm [$inst findITerm $pin]
  }
  set new_net [resolve $net]
  set old_net [$iterm getNet]
  if {$old_net eq $new_net} {
    incr same_endpoints
    continue
  }
  if {$old_net ne "NULL"} {
    $iterm disconnect
    lappend swept_from [$old_net getName]
    lappend touched_nets [$old_net getName]
  }
  $iterm connect $new_net
  lappend touched_nets [$new_net getName]
  incr moved_endpoints
}
puts "eco: $moved_endpoints endpoints moved to new cones, $same_endpoints found their net in the base, $reused nets of the base reused"

# Dead gates
# A gate goes when none of its outputs has a load left, and its inputs are
# looked at in turn. Registers, macros and port buffers stay.
set removed_cells {}
proc has_loads {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}
proc sweep_dead {} {
  global swept_from removed_cells touched_nets block
  while {[llength $swept_from]} {
    set swept_from [lassign $swept_from net_name]
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [has_loads $net]} {
      continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      continue
    }
    set master [$driver getMaster]
    if {([$master isSequential] && ![string match ICG* [$master getName]]) || [$master isBlock]
        || [regexp {^(input|output)[0-9]+$} [$driver getName]]} {
      continue
    }
    set dead 1
    set inputs {}
    set outputs {}
    foreach iterm [$driver getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL" || [$pin_net isSpecial]} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        if {[has_loads $pin_net]} {
          set dead 0
        }
        lappend outputs $pin_net
      } else {
        lappend inputs [$pin_net getName]
      }
    }
    if {!$dead} {
      continue
    }
    lappend removed_cells [$driver getName]
    odb::dbInst_destroy $driver
    foreach output $outputs {
      odb::dbNet_destroy $output
    }
    foreach input $inputs {
      lappend swept_from $input
      lappend touched_nets $input
    }
  }
}
sweep_dead
puts "eco: [llength $added_cells] cells added, [llength $removed_cells] dead cells removed"

foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set driven [llength [$net getBTerms]]
  set loaded 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driven 1
    } elseif {[$iterm isInputSignal]} {
      set loaded 1
    }
  }
  if {$loaded && !$driven} {
    error "eco: net [$net getName] has loads and no driver once the dead cells are gone"
  }
}
write_db $eco_dir/eco_1_netlist.odb

# Placement of the new cells
# Each new cell starts at the mean of the placed cells and pins it
# connects to, in a few rounds so that cells fed only by new cells follow.
remove_fillers
# A new cell that only fed a gate the sweep removed went with it
set added {}
foreach name [lsort -unique $added_cells] {
  if {[$block findInst $name] ne "NULL"} {
    lappend added $name
  }
}
puts "eco: [expr {[llength [lsort -unique $added_cells]] - [llength $added]}] new cells removed with dead gates"
set added_set {}
foreach name $added {
  dict set added_set $name 1
}
set place {}
for {set round 0} {$round < 4} {incr round} {
  foreach name $added {
    set inst [$block findInst $name]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        set other_name [$other_inst getName]
        if {$other_name eq $name} {
          continue
        }
        if {[dict exists $added_set $other_name]} {
          if {![dict exists $place $other_name]} {
            continue
          }
          lassign [dict get $place $other_name] x y
        } else {
          lassign [$other_inst getLocation] x y
        }
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count} {
      dict set place $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach name $added {
  set inst [$block findInst $name]
  if {![dict exists $place $name]} {
    error "eco: new cell $name connects to no placed cell"
  }
  lassign [dict get $place $name] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Clock and test enable of the new clock gates, from their first places
proc distance {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
# Only the inferred gates had their test enable joined to scan_en
set base_gates {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [regexp {^clockgate\$_[0-9]+$} [$inst getName]]} {
    lappend base_gates $inst
  }
}
dict for {name entry} $new_gates {
  lassign $entry inst_name gated_net leaf_nets
  set inst [$block findInst $inst_name]
  lassign [$inst getLocation] x y
  set best {}
  foreach leaf_name $leaf_nets {
    set leaf [$block findNet [db_name $leaf_name]]
    if {$leaf eq "NULL"} {
      set leaf [$block findNet $leaf_name]
    }
    if {$leaf eq "NULL"} {
      error "eco: clock leaf $leaf_name of $name is not in the database"
    }
    set driver [net_driver $leaf]
    if {$driver eq "NULL"} {
      continue
    }
    set far [distance $driver $x $y]
    if {$best eq "" || $far < [lindex $best 0]} {
      set best [list $far $leaf]
    }
  }
  if {$best eq ""} {
    error "eco: no driven clock leaf for the new clock gate $name"
  }
  set leaf [lindex $best 1]
  [$inst findITerm CLK] connect $leaf
  set test {}
  foreach gate $base_gates {
    set test_net [[$gate findITerm SE] getNet]
    if {$test_net eq "NULL"} {
      continue
    }
    set far [distance $gate $x $y]
    if {$test eq "" || $far < [lindex $test 0]} {
      set test [list $far $test_net]
    }
  }
  if {$test eq ""} {
    error "eco: no base clock gate with a test enable for $name"
  }
  [$inst findITerm SE] connect [lindex $test 1]
  lappend touched_nets [$leaf getName] [[lindex $test 1] getName]
  puts "eco: new clock gate $inst_name on [$leaf getName], [expr {double([lindex $best 0]) / [$block getDbUnitsPerMicron]}] um from its driver,\
    test enable [[lindex $test 1] getName]"
}

# Port registers
# A new register that an input port reaches through logic alone is held
# near that port's pins while the placer spreads the other new cells, as
# the floorplan's port targets ask (40 um at most). Placed freely, the new
# ACK and retransmit request masks went up to 96 um from their pins, near
# the logic that reads them.
set port_register_inset 12.0
set unheld_ports {*clk* *rst_n* scan_* test_mode}
proc cone_ports {iterm depth} {
  set ports {}
  set frontier [list [list [$iterm getNet] 0]]
  set seen {}
  while {[llength $frontier]} {
    set frontier [lassign $frontier item]
    lassign $item net level
    if {$net eq "NULL" || $level > $depth || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend ports $bterm
      }
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set cell [$driver getInst]
      set master [$cell getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        continue
      }
      foreach input [$cell getITerms] {
        if {[$input isInputSignal]} {
          lappend frontier [list [$input getNet] [expr {$level + 1}]]
        }
      }
    }
  }
  return $ports
}
set die [$block getDieArea]
set inset [expr {round($port_register_inset * [$block getDbUnitsPerMicron])}]
set held_registers {}
foreach name $new_registers {
  set inst [$block findInst $name]
  set pins {}
  foreach bterm [cone_ports [$inst findITerm D] 32] {
    set port [$bterm getName]
    set unheld 0
    foreach pattern $unheld_ports {
      if {[string match $pattern $port]} {
        set unheld 1
      }
    }
    if {!$unheld} {
      lappend pins [$bterm getBBox]
    }
  }
  if {![llength $pins]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach box $pins {
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$sum_x / [llength $pins]}]
  set y [expr {$sum_y / [llength $pins]}]
  set edges [list [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east \
    [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north]
  switch [lindex [lsort -integer -stride 2 -index 0 $edges] 1] {
    west { set x [expr {[$die xMin] + $inset}] }
    east { set x [expr {[$die xMax] - $inset}] }
    south { set y [expr {[$die yMin] + $inset}] }
    north { set y [expr {[$die yMax] - $inset}] }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  lappend held_registers $inst
}
puts "eco: [llength $held_registers] new port registers held near their pins"

# The mean places pile up where many new cells read the same registers, and
# legalizing from them alone left a spot at 508% of its routing room. The
# placer spreads the new cells from there by timing, with the base locked
# and under dont_touch, so that it sizes and buffers only new cells.
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
estimate_parasitics -placement
global_placement -incremental -timing_driven -density $placement_density
foreach inst $held_registers {
  $inst setPlacementStatus PLACED
}
detailed_placement

# Scan
# Each new register goes into the chain just ahead of the nearest base scan
# flop of its clock domain, and takes that flop's scan enable net. It is
# never put between a synchronizer's two stages: a flop whose D cone reaches
# the scan input's driver within three gates (buffers and inverters not
# counted) is a second stage and is passed over, as the base's stitching
# keeps first and second stage together.
proc driver_iterm {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      set net [[$cell findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  error "eco: the clock of [$inst getName] comes from no port"
}
proc reaches_back {iterm target depth} {
  set frontier [list [list [$iterm getNet] 0]]
  set seen {}
  while {[llength $frontier]} {
    set frontier [lassign $frontier item]
    lassign $item net level
    if {$net eq "NULL" || $level > $depth || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {$net eq $target} {
      return 1
    }
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      continue
    }
    set cell [$driver getInst]
    set master [$cell getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      continue
    }
    set step [expr {[regexp {^(BUF|INV|HB)} [$master getName]] ? 0 : 1}]
    foreach input [$cell getITerms] {
      if {[$input isInputSignal]} {
        lappend frontier [list [$input getNet] [expr {$level + $step}]]
      }
    }
  }
  return 0
}
set scan_candidates {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set scan_in_net [[$inst findITerm SI] getNet]
  set previous [driver_iterm $scan_in_net]
  if {$previous ne "NULL" && [string match SDFH* [[[$previous getInst] getMaster] getName]]
      && [reaches_back [$inst findITerm D] $scan_in_net 3]} {
    continue
  }
  dict lappend scan_candidates [clock_domain $inst] $inst
}
# Clock leaves
# A new register that shares an ungated clock with the base first hangs on
# the leaf of the register that the comparison paired it with, wherever that
# lies. Once placed, it takes the leaf of the nearest base register whose
# clock comes from the same port through buffers alone, with the same
# inversion, so that its clock wire stays short. A leaf that no clock gate
# drives may still lie behind one: a gated subtree has buffers of its own.
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inversions 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "[$bterm getName] [expr {$inversions % 2}]"
      }
    }
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      return none
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return gated
    }
    if {[string match INV* $master]} {
      incr inversions
    }
    set net [[$cell findITerm A] getNet]
  }
  return none
}
set leaf_candidates {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    set source [clock_source $inst]
    if {$source ni {gated none}} {
      dict lappend leaf_candidates $source $inst
    }
  }
}
proc nearest {insts x y} {
  set best {}
  foreach candidate $insts {
    set far [distance $candidate $x $y]
    if {$best eq "" || $far < [lindex $best 0]} {
      set best [list $far $candidate]
    }
  }
  return [lindex $best 1]
}
set moved_leaves 0
foreach name [lsort $new_registers] {
  set inst [$block findInst $name]
  set source [clock_source $inst]
  if {$source in {gated none}} {
    continue
  }
  lassign [$inst getLocation] x y
  set clock_iterm [$inst findITerm CLK]
  set old_leaf [$clock_iterm getNet]
  set new_leaf [[[nearest [dict get $leaf_candidates $source] $x $y] findITerm CLK] getNet]
  if {$new_leaf ne $old_leaf} {
    $clock_iterm disconnect
    $clock_iterm connect $new_leaf
    lappend touched_nets [$old_leaf getName] [$new_leaf getName]
    incr moved_leaves
  }
}
puts "eco: $moved_leaves new registers moved to the clock leaf nearest to them"

set stitched 0
foreach name [lsort $new_registers] {
  set inst [$block findInst $name]
  set domain [clock_domain $inst]
  if {![dict exists $scan_candidates $domain]} {
    error "eco: no base scan flop in the clock domain $domain of $name"
  }
  lassign [$inst getLocation] x y
  set next [nearest [dict get $scan_candidates $domain] $x $y]
  set next_scan_in [$next findITerm SI]
  set previous_net [$next_scan_in getNet]
  set output_net [pin_net [$inst findITerm QN]]
  [$inst findITerm SI] connect $previous_net
  $next setDoNotTouch 0
  $next_scan_in disconnect
  $next_scan_in connect $output_net
  $next setDoNotTouch 1
  set enable_net [[$next findITerm SE] getNet]
  [$inst findITerm SE] connect $enable_net
  lappend touched_nets [$previous_net getName] [$output_net getName] [$enable_net getName]
  incr stitched
}
puts "eco: $stitched new registers stitched into the scan chains"
write_db $eco_dir/eco_2_placed.odb

# Incremental route of the changed nets
proc destroy_wires {names} {
  set count 0
  foreach name [lsort -unique $names] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr count
  }
  return $count
}
# Every signal wire but the clock tree's is routed again on the kept
# guides. New cells stand where fillers stood, under the wires of nets that
# the ECO did not touch, and an incremental detailed route left 10,132
# markers among them. Routed again, the clock nets lost their tree's routes:
# on release 1.4's revised patches they grew from 34.9 to 39.9 mm, 182 of
# 1,652 by more than a tenth, and core_clk's insertion rose by 36 ps on
# average and 83 ps at most. A clock net is routed again only where the ECO
# changed its pins (the names given).
proc destroy_all_wires {changed} {
  set keep_clock {}
  foreach name $changed {
    dict set keep_clock $name 1
  }
  set names {}
  set clocks_kept 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" && ![dict exists $keep_clock [$net getName]]} {
      incr clocks_kept
      continue
    }
    lappend names [$net getName]
  }
  puts "eco: $clocks_kept clock nets keep their routes"
  return [destroy_wires $names]
}
global_route -start_incremental
puts "eco: [destroy_wires $touched_nets] nets to route"
global_route -end_incremental
puts "eco: [destroy_all_wires $touched_nets] nets routed again"
detailed_route {*}$route_args
layout_hook eco_route
write_db $eco_dir/eco_3_routed.odb

# Timing repair on the extracted wires
# The cells of the base keep their size: repair may size the new cells and
# add buffers, which are placed with the base locked again.
extract_parasitics {*}$extract_args -for_timing
report_stage eco_extracted
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
if {![layout_hook eco_repair]} {
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $eco_hold_margin
  set_dont_use $hold_cells
}
detailed_placement
set repaired_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name]
      && [dict get $masters_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend repaired_nets [[$iterm getNet] getName]
    }
  }
}
puts "eco: repair changed the nets of [destroy_wires $repaired_nets] nets"
global_route -end_incremental
puts "eco: [destroy_all_wires $repaired_nets] nets routed again"
detailed_route {*}$route_args
layout_hook eco_route

# Repair on the routed wires
# Routing every wire again after the repair left hold at FF 3.2 ps short at
# five crossbar scan inputs, base paths, on release 1.4's first patches. The
# base stays locked and untouched here too.
# Threshold swaps
# Many new cones start behind base logic that the repair may not resize.
# Base cells off the clock tree may take another threshold voltage of the
# same footprint, which keeps their places and wires. The repair resizes no
# LOCKED cell, so they are PLACED while it runs. Since a swap needs no new
# wire, it runs again after the routed repair.
set held {}
foreach name $was_dont_touch {
  dict set held $name 1
}
set swappable {}
foreach inst [$block getInsts] {
  if {![dict exists $base_status [$inst getName]] || [dict exists $held [$inst getName]] || [[$inst getMaster] isBlock]} {
    continue
  }
  set clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  if {!$clock} {
    lappend swappable $inst
  }
}
proc swap_thresholds {stage} {
  global swappable extract_args
  foreach inst $swappable {
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
  }
  extract_parasitics {*}$extract_args -for_timing
  layout_hook eco_vt_swap
  foreach inst $swappable {
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
  }
  extract_parasitics {*}$extract_args -for_timing
  report_stage $stage
}
swap_thresholds eco_swapped

layout_hook eco_routed_repair
swap_thresholds eco_swapped_again
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach name $was_dont_touch {
  [$block findInst $name] setDoNotTouch 1
}
dict for {name status} $base_status {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus $status
  }
}

# Registers that the new netlist no longer has
# Synthesis of the new RTL joins equal registers (the crossbar's eight turn
# flags are one) and drops unread ones. Their base copies keep their old
# next-state logic, and sign-off's comparison with the RTL pairs them by
# name, so each one that no kept logic reads goes, with what only it reads.
# It leaves its scan chain, whose next flop or port takes its scan input's
# net. One that a kept cone still reads, where the proof found the cone
# equal without it, stays. They go from the routed layout, after the
# repairs: taken out before placement, the 50 registers and 891 cells of
# release 1.4 changed where the new cells went, and setup at SS ended 55 ps
# worse in the layout tool.
proc feeds_live {inst gone_set} {
  set frontier [list [[$inst findITerm QN] getNet]]
  set seen {}
  while {[llength $frontier]} {
    set frontier [lassign $frontier net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {[llength [$net getBTerms]]} {
      return 1
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set cell [$load getInst]
      set master [$cell getMaster]
      if {[$master isBlock] || [string match ICG* [$master getName]]} {
        return 1
      }
      if {[$master isSequential]} {
        if {![dict exists $gone_set [$cell getName]] && [[$load getMTerm] getName] ne "SI"} {
          return 1
        }
        continue
      }
      foreach output [$cell getITerms] {
        if {[$output isOutputSignal]} {
          lappend frontier [$output getNet]
        }
      }
    }
  }
  return 0
}
proc remove_gone_registers {} {
  global gone_registers swept_from removed_cells touched_nets block
  set gone_set {}
  foreach name $gone_registers {
    set inst [find_inst $name]
    if {$inst eq "NULL"} {
      error "eco: register $name of the base is not in the database"
    }
    dict set gone_set [$inst getName] 1
  }
  set gone_count 0
  set gone_kept {}
  foreach name $gone_registers {
    set inst [find_inst $name]
    if {[feeds_live $inst $gone_set]} {
      lappend gone_kept $name
      continue
    }
    set scan_in_net [[$inst findITerm SI] getNet]
    set output_net [[$inst findITerm QN] getNet]
    # The chain may reach the next scan input through repeaters that the
    # repair shares with the function
    set frontier [list $output_net]
    while {[llength $frontier]} {
      set frontier [lassign $frontier net]
      if {$net eq "NULL"} {
        continue
      }
      lappend swept_from [$net getName]
      lappend touched_nets [$net getName]
      foreach bterm [$net getBTerms] {
        $bterm disconnect
        $bterm connect $scan_in_net
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set cell [$load getInst]
        if {[[$load getMTerm] getName] eq "SI" || [regexp {^output[0-9]+$} [$cell getName]]} {
          $load disconnect
          $load connect $scan_in_net
        } elseif {[regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} {
          lappend frontier [[$cell findITerm Y] getNet]
        }
      }
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$iterm isInputSignal]} {
        lappend inputs [$net getName]
      }
    }
    lappend removed_cells [$inst getName]
    odb::dbInst_destroy $inst
    foreach input $inputs {
      lappend swept_from $input
      lappend touched_nets $input
    }
    if {$scan_in_net ne "NULL"} {
      lappend touched_nets [$scan_in_net getName]
    }
    if {$output_net ne "NULL"} {
      lappend swept_from [$output_net getName]
      lappend touched_nets [$output_net getName]
    }
    incr gone_count
  }
  sweep_dead
  foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  puts "eco: $gone_count registers gone from the new netlist removed, [llength $removed_cells] cells removed in all"
  puts "eco: [llength $gone_kept] registers gone from the new netlist kept, since kept logic reads them: $gone_kept"
}

# Registers gone from the new netlist, and the nets they leave
set touched_nets {}
remove_gone_registers
global_route -start_incremental
puts "eco: [destroy_wires $touched_nets] nets routed again after the removal"
global_route -end_incremental
detailed_route {*}$route_args
layout_hook eco_route
extract_parasitics {*}$extract_args -for_timing
report_stage eco_removed

# Fill and supply
filler_placement $filler_cells
global_connect
check_placement
extract_parasitics {*}$extract_args -for_timing
report_stage eco

write_db $eco_dir/eco_4_final.odb
write_def $eco_dir/rbm_eco.def
report_checks -path_delay max -scenes slow -group_path_count 5 -format end > $eco_dir/eco_setup.rpt
report_checks -path_delay min -scenes {fast fast_shift} -group_path_count 5 -format end > $eco_dir/eco_hold.rpt

# Cells added, removed, resized and moved against the base, fillers aside
set report [open $eco_dir/eco_cells.txt w]
set counts {added 0 removed 0 resized 0 moved 0}
set after {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master]} {
    continue
  }
  set name [$inst getName]
  dict set after $name 1
  if {![dict exists $before $name]} {
    puts $report "added $name $master"
    dict incr counts added
    continue
  }
  lassign [dict get $before $name] old_master old_location old_orient
  if {$old_master ne $master} {
    puts $report "resized $name $old_master $master"
    dict incr counts resized
  }
  if {$old_location ne [$inst getLocation] || $old_orient ne [$inst getOrient]} {
    puts $report "moved $name $old_location [$inst getLocation]"
    dict incr counts moved
  }
}
dict for {name entry} $before {
  if {![dict exists $after $name] && ![string match FILLER* [lindex $entry 0]]} {
    puts $report "removed $name [lindex $entry 0]"
    dict incr counts removed
  }
}
close $report

# Removed cells for the sign-off's frozen placement, one TOML string each
set except [open $eco_dir/frozen_except.toml w]
puts $except "# generated-by: flow/eco.tcl (make eco), the cells that the ECO removed"
puts $except "\[frozen\]"
puts $except "except = \["
dict for {name entry} $before {
  if {![dict exists $after $name] && ![string match FILLER* [lindex $entry 0]]} {
    puts $except "  \"[string map {\\ \\\\ \" \\\"} $name]\","
  }
}
puts $except "\]"
close $except
puts "eco: cells [dict get $counts added] added, [dict get $counts removed] removed,\
  [dict get $counts resized] resized, [dict get $counts moved] moved"

# Netlist for the equivalence check, without the scan outputs
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $eco_dir/rbm_eco_equiv.v
