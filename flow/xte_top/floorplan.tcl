source [file join [file dirname [info script]] plan.tcl]

# DIE AND CORE
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [ord::dbu_to_microns $die_width] [ord::dbu_to_microns $die_height]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" [ord::dbu_to_microns $core_left] [ord::dbu_to_microns $core_bottom] \
  [ord::dbu_to_microns $core_right] [ord::dbu_to_microns $core_top]]
utl::info FLW 961 [format "Tile %.3f x %.3f um at a pitch of %.3f um, die %s." [ord::dbu_to_microns $tile_width] \
  [ord::dbu_to_microns $tile_height] [ord::dbu_to_microns $tile_pitch] $::env(DIE_AREA)]
