#!/bin/sh
# The tile's view writer on constraints that give every input a transition.
# Its own comparison of the model with its measurement must stop the session
# with FLW-0952 (exit 1 here), and any other ending is a miss (exit 0) or a
# case that could not run (exit 2).
set -u
cd "$(dirname "$0")/../../../.."
root=$(pwd)
work=build/checks_views/input_transition
rm -rf $work
mkdir -p $work
odb=build/flow_tile/results/asap7/xte_tile/base/6_final.odb
[ -f $odb ] || odb=build/flow_tile/xte_tile_placed.odb
[ -f $odb ] || { echo "CANNOT RUN: no tile database"; exit 2; }
env -u MAKEFLAGS make --no-print-directory -f ${FLOW_HOME:-/opt/orfs/flow}/Makefile \
  FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} NUM_CORES=2 XTE_ROOT=$root \
  DESIGN_CONFIG=$root/flow/xte_tile/config.mk WORK_HOME=$root/$work run \
  RUN_SCRIPT=$root/flow/views.tcl RUN_LOG_NAME_STEM=views_slow XTE_VIEW_CORNER=slow \
  XTE_ODB=$root/$odb XTE_SDC=tests/cases/checks/views/input_transition.sdc \
  XTE_VIEW_DIR=$root/$work/views > $work/run.log 2>&1
log=$work/logs/asap7/xte_tile/base/views_slow.log
if grep -q "FLW-0952" $log; then
  grep "FLW-0952" $log
  exit 1
fi
if [ -s $work/views/xte_tile_slow.lib ]; then
  echo "the writer did not stop: $work/views/xte_tile_slow.lib"
  exit 0
fi
echo "CANNOT RUN: the writer stopped otherwise, see $log"
exit 2
