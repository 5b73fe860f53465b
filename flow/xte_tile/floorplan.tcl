# TILE SIZE
# The core is sized from the synthesized cells at 58% utilization and a width
# to height of 1 to 2. Every flop counts at the area of its scan twin, because
# the swap to scan flops comes after the floorplan.
set db [ord::get_db]
set block [ord::get_db_block]
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive flavor]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set utilization 0.58
set row_height 0.27
set site_width 0.054
set margin 0.54
set core_area [expr {$cell_area / $utilization}]
set rows [expr {int(round(sqrt(2.0 * $core_area) / $row_height))}]
set sites [expr {int(round($core_area / ($rows * $row_height) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
utl::info FLW 900 [format "Cells with scan flops %.1f um2, core %.3f x %.3f um (%d rows), die %s." \
  $cell_area $core_width $core_height $rows $::env(DIE_AREA)]
