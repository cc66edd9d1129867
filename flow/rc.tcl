# Wire and via resistance and capacitance
# The kit's values are read from its own file, less the lines for the layers
# that the seven-layer stack drops.

set rc_handle [open $platform_dir/setRC.tcl r]
foreach line [split [read $rc_handle] "\n"] {
  if {[regexp {(-layer|-via) (M8|M9|V7|V8|V9)\M} $line]} {
    continue
  }
  eval $line
}
close $rc_handle
