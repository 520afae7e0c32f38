# Clock tree preparation

# Estimate clock wires on M5
# The platform's clock estimate assumes 51 ohm/um, while the tree is routed on M4 and M5 with about 19.
set_wire_rc -clock -layer M5

# Take the register files off the clock tree
# The tree builder would give them a macro tree of their own, clocked well ahead of the flops.
# Their clock pins are hung on the register tree again after it is built.
set ::itq_macro_clock_pins {}
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]

# Hardened blocks stay on, because the tree builder balances them against the insertion delay in their views.
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match "fakeregfile*" [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $clock_net} {
      lappend ::itq_macro_clock_pins [$inst getName] [[$iterm getMTerm] getName]
      $iterm disconnect
    }
  }
}
puts "pre_cts: took [expr {[llength $::itq_macro_clock_pins] / 2}] macro clock pins off the tree"
