# Synthesis of rbm at the slow corner
# Words: top, file of sources, file of include folders, SDC, output folder, technology LEF

lassign $argv top source_list include_list sdc_file out_dir tech_lef
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

proc lines_of {path} {
  set handle [open $path r]
  set words [split [string trim [read $handle]] "\n"]
  close $handle
  return [lsearch -all -inline -not -exact $words ""]
}

set_thread_count 8

# Libraries: LVT first, so flops and clock gates come from it, macros last
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
set macros {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

read_lef -tech $tech_lef
read_lef -library $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef -library $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef -library $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macros {
  read_lef -library $platform/lef/$macro.lef
}

# Cells kept out
# DFFHQx4 has no scan twin, and flops are LVT. Scan flops and the other clock
# gates are placed by the flow, not chosen here. The platform's tiny xp and
# x1p cells stay out.
set_dont_use {
  DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN* SDF* DHL* DLL* *xp*_ASAP7* *x1p*_ASAP7*
  DFFHQNx*_ASAP7_75t_R DFFHQNx*_ASAP7_75t_SL
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Registers
# Every register of the RTL stays under its own name and polarity, so that
# the register-by-register checks can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8

# Design
set sources [lines_of $source_list]
foreach folder [lines_of $include_list] {
  read_rtl -include $folder
}
read_rtl -top $top -blackbox fakeram_256x64 -blackbox fakeram7_256x32 -blackbox fakeregfile_128x64 {*}$sources
link_design $top
# The SDC sources sign-off's procedures, so their folder must be readable
read_sdc -read_dir [file dirname $::env(SIGNOFF_SDC_PROCS)] $sdc_file

file mkdir $out_dir
# The longest search for the sized cells. At the default effort the free
# walker's path into the retransmit pick missed the clock by 390 ps here and
# by 45 ps at sign-off (run r5); at max effort a trial layout met it at every
# corner, with 2,000 fewer cells, for 55 s of synthesis instead of 16 s.
# Four tries keep the best of four draws of the gate order. One draw of
# release 3.7's RTL came out 13.8% worse than the best by the estimate and
# filled 65.6% of the core, against 64.4% for the best, which the
# floorplan's 65% bars.
synthesize -effort max -tries 4 -stages $out_dir/stages
write_hints $out_dir/hints

write_netlist $out_dir/rbm.v
write_register_record $out_dir/registers.tsv
report_results
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 -format end > $out_dir/endpoints.rpt
report_checks -path_count 5 > $out_dir/paths.rpt
report_wns
report_tns

# Cell count
# Logic cells are all cells but buffers and ties, as the sign-off figure
# counts them.
set counts {cells 0 logic 0 buffers 0 ties 0 registers 0 clock_gates 0 LVT 0 RVT 0 SLVT 0}
set handle [open $out_dir/cells.rpt r]
foreach line [split [read $handle] "\n"] {
  if {![regexp {^\s*([0-9]+)\s+[0-9.]+\s+(\S+_ASAP7_75t_(L|R|SL))\s*$} $line -> count cell vt]} {
    continue
  }
  dict incr counts cells $count
  dict incr counts [dict get {L LVT R RVT SL SLVT} $vt] $count
  if {[regexp {^(BUF|HB)} $cell]} {
    dict incr counts buffers $count
  } elseif {[string match TIE* $cell]} {
    dict incr counts ties $count
  } else {
    dict incr counts logic $count
  }
  if {[string match DFF* $cell]} {
    dict incr counts registers $count
  } elseif {[string match ICG* $cell]} {
    dict incr counts clock_gates $count
  }
}
close $handle
set handle [open $out_dir/cell_count.txt w]
dict for {name value} $counts {
  puts $handle "$name $value"
}
puts $handle "slvt_percent [format %.1f [expr {100.0 * [dict get $counts SLVT] / max(1, [dict get $counts cells])}]]"
close $handle
puts "cell count: [join [split [string trim [read [open $out_dir/cell_count.txt]]] "\n"] {, }]"
