source $::env(XTE_ROOT)/flow/common/cts_setup.tcl

# SRAM CLOCKS
# The tree builder would put the SRAMs on one macro tree with the tiles and
# clock them far ahead of their registers. Their clock pins leave the clock
# net here and join the register tree once it is built.
global sram_clock_pins
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm clk]
    lappend sram_clock_pins [$inst getName]
    $iterm disconnect
  }
}
utl::info FLW 990 "Took [llength $sram_clock_pins] SRAM clock pins off the clock net for the tree build."
