#!/bin/sh
# An ECO route session (flow/xte_top/eco_route.tcl, or the script named as
# the argument) on the tile's global route, cut to its first passes
# (XTE_ECO_ROUTE_PASSES=1). The router then leaves violations, and the session
# must stop on them with FLW-0986 (exit 1 here). Any other ending is a miss
# (exit 0) or a case that could not run (exit 2).
set -u
cd "$(dirname "$0")/../../../.."
root=$(pwd)
script=${1:-eco_route.tcl}
work=build/checks_eco/unfinished_route_${script%.tcl}
results=$work/results/asap7/xte_tile/eco
grt=build/flow_tile/results/asap7/xte_tile/base/5_1_grt
[ -f $grt.odb ] && [ -f $grt.sdc ] || { echo "CANNOT RUN: no tile global route $grt.odb"; exit 2; }
rm -rf $work
mkdir -p $results
cp $grt.odb $results/5_eco_placed.odb
cp $grt.sdc $results/5_eco_placed.sdc
env -u MAKEFLAGS make --no-print-directory -f ${FLOW_HOME:-/opt/orfs/flow}/Makefile \
  FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} NUM_CORES=4 XTE_ROOT=$root \
  DESIGN_CONFIG=$root/flow/xte_tile/config.mk WORK_HOME=$root/$work FLOW_VARIANT=eco \
  "DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" run \
  RUN_SCRIPT=$root/flow/xte_top/$script RUN_LOG_NAME_STEM=5_eco_route \
  XTE_ECO_ROUTE_PASSES=1 > $work/run.log 2>&1
log=$work/logs/asap7/xte_tile/eco/5_eco_route.log
if grep -q "FLW-0986" $log; then
  grep "FLW-0986" $log
  exit 1
fi
if [ -f $results/6_1_fill.odb ]; then
  echo "the route session did not stop: $results/6_1_fill.odb"
  exit 0
fi
echo "CANNOT RUN: the route session stopped otherwise, see $log"
exit 2
