# SRAM clock split

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# Take the SRAM clock pins off the core clock. The tree then balances the
# registers and clock gates alone, and clock_tap.tcl hangs the SRAMs on an
# early tap once it is built.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne $clock_net} {
      continue
    }
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}

if {[llength $::sram_clock_pins] == 0} {
  error "clock split: no SRAM clock pin on [$clock_net getName]"
}
puts "clock split: [llength $::sram_clock_pins] SRAM clock pins taken off [$clock_net getName]"
