# Wire and via resistance and capacitance
# The estimates take each layer's values from flow/layer_rc.tsv, fitted to
# sign-off's extraction of a routed layout (make layer-rc). A layer that the
# table does not fit keeps the kit's value from its setRC.tcl, less the
# lines for the layers that the seven-layer stack drops.

set rc_handle [open $platform_dir/setRC.tcl r]
foreach line [split [read $rc_handle] "\n"] {
  if {[regexp {(-layer|-via) (M8|M9|V7|V8|V9)\M} $line]} {
    continue
  }
  eval $line
}
close $rc_handle

# Fitted values
# The table is in ohm and fF per um, and the session in the Liberty's kOhm
# and fF.
set rc_table flow/layer_rc.tsv
set rc_handle [open $rc_table r]
set rc_rows [lsearch -all -inline -not -regexp [split [read $rc_handle] "\n"] {^#|^$}]
close $rc_handle
if {[lindex $rc_rows 0 0] ne "layer" || [lsearch -exact [lindex $rc_rows 0] capacitance_ff_per_um] < 0} {
  error "rc: $rc_table has no header line"
}
set rc_wire 0.0
set rc_resistance 0.0
set rc_capacitance 0.0
foreach row [lrange $rc_rows 1 end] {
  lassign $row layer resistance capacitance scale length fitted
  if {$fitted ne "yes"} {
    continue
  }
  if {[string match V* $layer]} {
    set_layer_rc -via $layer -resistance [expr {$resistance / 1000.0}]
    continue
  }
  set_layer_rc -layer $layer -resistance [expr {$resistance / 1000.0}] -capacitance $capacitance
  set rc_wire [expr {$rc_wire + $length}]
  set rc_resistance [expr {$rc_resistance + $resistance * $length}]
  set rc_capacitance [expr {$rc_capacitance + $capacitance * $length}]
}
if {$rc_wire <= 0} {
  error "rc: $rc_table fits no routing layer"
}

# Wires before layer assignment
# Placement's estimates take the mean over the fitted layers, weighted by
# the routed wire on each. The clock tree stage sets its own layer.
set rc_resistance [expr {$rc_resistance / $rc_wire / 1000.0}]
set rc_capacitance [expr {$rc_capacitance / $rc_wire}]
set_wire_rc -signal -resistance $rc_resistance -capacitance $rc_capacitance
set_wire_rc -clock -resistance $rc_resistance -capacitance $rc_capacitance

# Extraction of the routed wires
# The layout tool's extractor reads more capacitance than sign-off's from
# the kit's rules, by layer (run record Correlation of the layout tool's
# timing with sign-off). The routed stages
# extract with the kit's rules scaled by the table's rules_scale, which
# make writes from the table.
set extraction_rules build/rc/rcx_patterns_fitted.rules
