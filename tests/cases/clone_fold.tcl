# Spoils the first clock gate clone of a database: its ENA moves onto the
# net of its gate's GCLK, or its gate loses its name
source flow/load.tcl
read_db $::env(CASE_DATABASE)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)_clone_[0-9]+$} [$inst getName] -> gate_name]} {
    set clone $inst
    break
  }
}
if {![info exists clone]} {
  error "clone_fold: no clock gate clone in $::env(CASE_DATABASE)"
}
set gate [$block findInst $gate_name]
switch $::env(CASE) {
  enable {
    set iterm [$clone findITerm ENA]
    $iterm disconnect
    $iterm connect [[$gate findITerm GCLK] getNet]
  }
  orphan {
    $gate rename "[$gate getName]_renamed"
  }
}
write_db $::env(CASE_OUT)
