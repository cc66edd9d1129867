# laypnr: the tree builder buffers the SRAM clock pins itself
# Left on the clock nets, each macro clock pin gets a leaf buffer of its own
# from the builder (a BUFx12 beside the macro), which balances it with the
# registers. Behind the flow's BUFx8, the builder roots each SRAM net in a
# BUFx24 (-root_buf) below it: two stages where a register has one leaf, and
# in release 1.2's tree (r15) the 26 macro pins were its 26 latest sinks, at
# 288.9 to 296.5 ps at SS. Left to the builder they take 26 cells for 52,
# and sit within the registers' range (t38b to t38d, runs/clock_tree.rst).

set macro_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $sram_clock_pins && [$iterm getNet] ne "NULL"} {
      incr macro_pins
    }
  }
}
puts "clock_tree: $macro_pins SRAM clock pins left to the tree builder"
