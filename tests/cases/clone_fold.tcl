# Spoils the first clock gate clone of a database: its ENA moves onto the
# net of its gate's GCLK, its gate loses its name, or its ENA comes from a
# copy of its driver with one input on another net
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
  copy {
    # A copy of the clone's enable driver with its first input on another net
    set enable [[$clone findITerm ENA] getNet]
    set driver NULL
    foreach iterm [$enable getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set copy [odb::dbInst_create $block [$driver getMaster] clone_fold_copy]
    set copied [odb::dbNet_create $block clone_fold_copied]
    set first 1
    foreach iterm [$driver getITerms] {
      set pin [$copy findITerm [[$iterm getMTerm] getName]]
      if {[$iterm isOutputSignal]} {
        $pin connect $copied
      } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        $pin connect [expr {$first ? [[$gate findITerm GCLK] getNet] : [$iterm getNet]}]
        set first 0
      }
    }
    set iterm [$clone findITerm ENA]
    $iterm disconnect
    $iterm connect $copied
  }
}
write_db $::env(CASE_OUT)
