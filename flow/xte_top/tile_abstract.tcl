source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(XTE_TILE_ODB)
read_sdc $::env(XTE_VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# A routed tile has its extracted SPEF beside the database. Before routing the
# wires are estimated from placement, and the clock tree is built on M5.
set spef [file rootname $::env(XTE_TILE_ODB)].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# CLOCK
# The model carries the tile's insertion delay in its arcs, measured from the
# clock pin with no source latency.
if {[regexp {^([4-6])_} [file tail $::env(XTE_TILE_ODB)]]} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# VIEWS
set corner $::env(CORNERS)
write_timing_model -library_name xte_tile_$corner $::env(XTE_VIEW_DIR)/xte_tile_$corner.lib
if {[info exists ::env(XTE_WRITE_LEF)] && $::env(XTE_WRITE_LEF)} {
  write_abstract_lef -bloat_occupied_layers $::env(XTE_VIEW_DIR)/xte_tile.lef
}
utl::info FLW 950 "Wrote the $corner view of [file tail $::env(XTE_TILE_ODB)]."
