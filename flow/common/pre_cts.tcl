# Before the clock tree: clock wire values and the SRAM clock pins

# Clock wires are routed on M4 and up, and the tree's trunks mostly on M5, so
# the tree is sized with M5's resistance in place of the platform's mean.
set_wire_rc -clock -layer M5

# The tree builder puts the SRAMs on a tree of their own, which clocks them
# well ahead of the registers and costs hold buffers on every macro input.
# Their clock pins are taken off the clock net here, and post_cts.tcl gives
# each macro a clock buffer of its own on the register tree.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "" || ![get_property $pin is_clock]} {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "pre_cts: [llength $::macro_clock_pins] macro clock pins taken off the clock net"
if {[llength $::macro_clock_pins] == 0} {
  utl::error FLW 941 "pre_cts: no macro clock pin found"
}
