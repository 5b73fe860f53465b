#!/bin/sh
set -u
cd "$(dirname "$0")/.."
root=$(pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
work=${UNIT_WORK:-$root/build/unit_cells}
dont_use='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'

# UNITS
# Each unit is synthesized alone with the top's flow settings and counted
# as often as the top instantiates it (copies). Modules
# counted in a row of their own stay black boxes in the units that hold
# them. The last row is the top's own logic, with every unit a black box.
# It is read with the flow's slang front end, because the default front end
# black-boxes a module only after its parameters have renamed it.
units="
feeder xte_feeder 1 - -
drain xte_drain 1 xte_sram_64x256 5
average xte_average 1 - 5
banks xte_banks 1 xte_sram_256x128,xte_sram_256x32 -
solver xte_solver 1 - 5
packet xte_packet 1 - 5
output xte_output 1 - -
reset xte_reset 2 - -
sram_256x128 xte_sram_256x128 4 - -
sram_256x32 xte_sram_256x32 1 - -
sram_64x256 xte_sram_64x256 1 - -
top xte_top 1 xte_tile,xte_reset,xte_feeder,xte_output,xte_drain,xte_banks,xte_average,xte_solver,xte_packet 5
"

# SYNTHESIS
mkdir -p "$work"
status=0
echo "$units" | while read -r name module copies boxes lags; do
  [ -n "$name" ] || continue
  results=$work/$name/results/asap7/$module/base
  set -- DESIGN_CONFIG=$root/flow/xte_top/config.mk WORK_HOME=$work/$name \
    DESIGN_NAME=$module DESIGN_NICKNAME=$module
  [ "$boxes" = - ] || set -- "$@" "SYNTH_BLACKBOXES=$(echo "$boxes" | tr , ' ')"
  [ "$lags" = - ] || set -- "$@" "VERILOG_TOP_PARAMS=TILE_LAGS $lags"
  [ "$name" != top ] || set -- "$@" SYNTH_HDL_FRONTEND=slang
  if ! env -u MAKEFLAGS -u MFLAGS make --no-print-directory -f "$flow_home/Makefile" \
    FLOW_HOME="$flow_home" NUM_CORES=1 XTE_ROOT="$root" DONT_USE_CELLS="$dont_use" \
    "$@" "$results/1_2_yosys.v" > "$work/$name.log" 2>&1; then
    echo "$name: synthesis failed, see $work/$name.log" >&2
    exit 1
  fi
done || status=1

# COUNT
# Macros and black boxes are left out, as in the top's count.
echo "$units" | while read -r name module copies boxes lags; do
  [ -n "$name" ] || continue
  stat=$(ls "$work/$name"/reports/asap7/*/base/synth_stat.txt 2>/dev/null)
  if [ -z "$stat" ]; then
    echo "$name: no synth_stat.txt" >&2
    exit 1
  fi
  awk -v name="$name" -v copies="$copies" '
    $NF == "cells" && total == "" { total = $1; next }
    total != "" && $NF ~ /^(fakeram|xte_)/ { boxed += $1 }
    total != "" && $NF ~ /^(DFF|SDF)/ { registers += $1 }
    END {
      if (total == "") { print name ": no cell count" > "/dev/stderr"; exit 1 }
      printf "%-14s %6d %7d %6d\n", name, copies, copies * (total - boxed), copies * registers
    }' "$stat" || exit 1
done > "$work/unit_cells.txt" || status=1
[ "$status" -eq 0 ] || exit 1

echo "unit           copies   cells  registers"
cat "$work/unit_cells.txt"
awk '{ cells += $3; registers += $4 } END { printf "%-14s %6s %7d %6d\n", "sum", "", cells, registers }' "$work/unit_cells.txt"
