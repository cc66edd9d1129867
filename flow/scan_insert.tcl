# Scan flops: each flop becomes its scan twin, with its enable on scan_en

source flow/load.tcl
read_db $flow_dir/1_floorplan.odb
read_sdc $sdc_file

set db [ord::get_db]
set block [ord::get_db_block]

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc is_constant {net} {
  if {$net eq "NULL"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [string match TIE* [[[$iterm getInst] getMaster] getName]]
    }
  }
  return [expr {[llength [$net getBTerms]] == 0}]
}

set scan_enable [port_net $scan_enable_port]

# Flop swap
# DFFHQN and SDFH both store D and drive only QN, so the function is kept
# and the flop keeps its name, place and orientation.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    if {[string match DFF* $master_name]} {
      error "scan: $master_name has no scan twin ([$inst getName])"
    }
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set scan_flop [odb::dbInst_create $block $twin ${name}__scan]
  $scan_flop setOrient [$inst getOrient]
  lassign [$inst getLocation] x y
  $scan_flop setLocation $x $y
  $scan_flop setPlacementStatus [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Clock gates hold their clocks open while scan_en is high. Those that
# synthesis inferred have their test enable tied low.
set gates_joined 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  if {[is_constant [$test_enable getNet]]} {
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gates_joined
  }
}

# Tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

puts "scan: $swapped flops swapped, $gates_joined clock gates joined to $scan_enable_port"
write_db $flow_dir/2_scan.odb
