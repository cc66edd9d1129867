# The seven-layer technology reads cleanly and holds M1 to M7 and nothing of M8 and up

set tech_lef build/tech/asap7_tech_7m.lef
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $tech_lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
  read_lef $platform_dir/lef/$macro.lef
}

set tech [ord::get_db_tech]
set failures {}
set routing {}
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if {$name in {M8 M9 V7 V8 V9}} {
    lappend failures "layer $name is still defined"
  }
  if {[$layer getType] eq "ROUTING" && [string match M* $name]} {
    lappend routing $name
  }
}
if {$routing ne {M1 M2 M3 M4 M5 M6 M7}} {
  lappend failures "metal layers are $routing"
}
foreach via [$tech getVias] {
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} {
      lappend failures "via [$via getName] names a layer that does not exist"
    }
  }
}
foreach rule [$tech getViaGenerateRules] {
  for {set index 0} {$index < [$rule getViaLayerRuleCount]} {incr index} {
    if {[[$rule getViaLayerRule $index] getLayer] eq "NULL"} {
      lappend failures "via rule [$rule getName] names a layer that does not exist"
    }
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "check_tech7: FAIL $failure"
  }
  exit 1
}
puts "check_tech7: PASS [llength [$tech getLayers]] layers, metals $routing, [llength [$tech getVias]] vias, [llength [$tech getViaGenerateRules]] via rules"
