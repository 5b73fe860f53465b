#!/bin/sh
# An ECO route session (flow/xte_top/eco_route.tcl, or the script named as
# the argument) on the tile's global route, with the guides of one
# net taken away. The session must stop on it with FLW-0949 before it routes
# (exit 1 here). Any other ending is a miss (exit 0) or a case that could not
# run (exit 2).
set -u
cd "$(dirname "$0")/../../../.."
root=$(pwd)
script=${1:-eco_route.tcl}
work=build/checks_eco/unguided_net_${script%.tcl}
results=$work/results/asap7/xte_tile/eco
grt=build/flow_tile/results/asap7/xte_tile/base/5_1_grt
[ -f $grt.odb ] && [ -f $grt.sdc ] || { echo "CANNOT RUN: no tile global route $grt.odb"; exit 2; }
rm -rf $work
mkdir -p $results
cp $grt.sdc $results/5_eco_placed.sdc
cat > $work/strip.tcl <<TCL
read_db $grt.odb
foreach net [[ord::get_db_block] getNets] {
  if {![\$net isSpecial] && [llength [\$net getGuides]] && [\$net getITermCount] >= 2} {
    \$net clearGuides
    puts "STRIPPED [\$net getName]"
    break
  }
}
write_db $results/5_eco_placed.odb
TCL
openroad -no_init -exit $work/strip.tcl > $work/strip.log 2>&1
grep -q STRIPPED $work/strip.log && [ -f $results/5_eco_placed.odb ] || { echo "CANNOT RUN: no net stripped, see $work/strip.log"; exit 2; }
env -u MAKEFLAGS make --no-print-directory -f ${FLOW_HOME:-/opt/orfs/flow}/Makefile \
  FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} NUM_CORES=4 XTE_ROOT=$root \
  DESIGN_CONFIG=$root/flow/xte_tile/config.mk WORK_HOME=$root/$work FLOW_VARIANT=eco \
  "DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" run \
  RUN_SCRIPT=$root/flow/xte_top/$script RUN_LOG_NAME_STEM=5_eco_route > $work/run.log 2>&1
log=$work/logs/asap7/xte_tile/eco/5_eco_route.log
if grep -q "FLW-0949" $log; then
  grep "FLW-0949" $log
  exit 1
fi
if grep -q "DRT-0194" $log; then
  echo "the route session routed: $log"
  exit 0
fi
echo "CANNOT RUN: the route session stopped otherwise, see $log"
exit 2
