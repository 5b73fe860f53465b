# SCAN FLOP SWAP
# The platform's scan_replace crashes on this kit, so every DFFHQN is swapped
# for the SDFH of the same drive and flavor here. The scan input is left open
# until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 910 "Port scan_en drives nothing, so the scan flops cannot be enabled."
}

set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> drive flavor]} {
    continue
  }
  set name [$inst getName]
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  set scan_inst [odb::dbInst_create $block $scan_master "${name}__scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}
utl::info FLW 911 "Swapped $swapped flops for scan flops."

# Any other sequential cell would leave a hole in the chains.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    utl::error FLW 912 "Instance [$inst getName] ($master) has no scan twin."
  }
}
