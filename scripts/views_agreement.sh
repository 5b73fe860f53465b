#!/bin/bash
# Run under bash also when started by sh.
[ -n "${BASH_VERSION:-}" ] || exec bash "$0" "$@"
set -u
cd "$(dirname "$0")/.."
root=$(pwd)

# INPUTS
# The netlists, parasitics and run-time Liberty copies of the flat timing run,
# which must come first. The tile enters that run flat and here once more as
# its hand-off views. Each path can be given in the environment.
flat=${AGREEMENT_FLAT:-build/checks_timing/top}
top_netlist=${FLAT_TOP_NETLIST:-build/signoff/xte_top/layout/final.v}
top_spef=${FLAT_TOP_SPEF:-build/signoff/xte_top/parasitics/CORNER.spef}
tile_netlist=${FLAT_TILE_NETLIST:-build/signoff/xte_tile/layout/final.v}
tile_views=${AGREEMENT_TILE_VIEWS:-build/views/xte_tile}
config=${AGREEMENT_CONFIG:-signoff/xte_top.toml}
out=${AGREEMENT_OUT:-build/checks_views/xte_top}
corners="SS FF"
timeout=${AGREEMENT_TIMEOUT:-1800}
jobs=3

# MARGINS (ps)
# The top timed on the tile's views may read a tile pin's slack this much
# above flat timing. Less slack than flat timing is pessimism, which the top's
# sign-off pays for, so it is reported but not judged. Hold gets the 15 ps
# that the tile's port budgets keep between the earliest output change (40 ps)
# and the input hold (25 ps). Setup gets the quarter of the 89 ps crossing gap
# that is left for wire and derates.
setup_margin=22.2
hold_margin=15.0

cannot() {
  echo "CANNOT RUN: $1"
  echo "VIEWS AGREEMENT CANNOT RUN"
  exit 2
}

[ -n "${FLOW_HOME:-}" ] || cannot "FLOW_HOME is not set"
[ -s "$flat/summary.txt" ] || cannot "no flat timing run in $flat"
for file in "$top_netlist" "$tile_netlist"; do
  [ -r "$file" ] || cannot "no netlist $file"
  [ "$flat/summary.txt" -nt "$file" ] || cannot "the flat timing run in $flat is older than $file"
done
if [ -s "$flat/top/xte_top.renamed" ]; then
  top_netlist=$flat/top/xte_top.v
  top_spef=$flat/top/xte_top_CORNER.spef
fi

# The flat design takes the parasitics that flat timing joined across the tile
# edges. The top on the tile's views keeps the top's own.
flat_top_spef=$flat/top/xte_stitched_CORNER.spef
flat_tile_spef=$flat/top/xte_inside_CORNER.spef
for corner in $corners; do
  for file in "${flat_top_spef//CORNER/$corner}" "${flat_tile_spef//CORNER/$corner}"; do
    [ -s "$file" ] || cannot "no joined parasitics $file from flat timing"
  done
done

# LIBERTY
# The platform's lists, with flat timing's copies of the SEQ files, the SRAM
# views and, for the top on the tile's views, the tile's view of the corner.
flow_libraries() {
  printf 'include $(FLOW_HOME)/platforms/asap7/config.mk\nlibraries:\n\t@echo $(%s_NLDM_LIB_FILES)\n' "$1" |
    make -s -f - libraries PLATFORM_DIR="$FLOW_HOME/platforms/asap7" ASAP7_USE_VT="RVT LVT SLVT"
}
for corner in $corners; do
  case $corner in
    SS) list=WC; view=slow ;;
    FF) list=BC; view=fast ;;
  esac
  files=$(flow_libraries $list)
  [ -n "$files" ] || cannot "no $list Liberty list from the platform"
  libraries=
  for file in $files; do
    case $(basename "$file") in
      asap7sc7p5t_SEQ_*)
        file=$flat/liberty/$(basename "$file")
        [ -s "$file" ] || cannot "no run-time copy $file" ;;
    esac
    libraries="$libraries $file"
  done
  for macro in fakeram_256x128 fakeram7_256x32 fakeram7_64x256; do
    libraries="$libraries $FLOW_HOME/platforms/asap7/lib/NLDM/$macro.lib"
  done
  eval "libraries_$corner=\"$libraries\""
  eval "view_$corner=$tile_views/xte_tile_$view.lib"
done

# MODES
modes=$(python3 -c '
import sys, tomllib
with open(sys.argv[1], "rb") as file:
    entries = tomllib.load(file).get("mode", [])
for entry in entries:
    print(entry["name"] + ":" + ",".join(entry["sdc"]))
' "$config") || cannot "no modes in $config"
[ -n "$modes" ] || cannot "no modes in $config"

# SESSIONS
# One sta session a mode, corner and kind, flat or on the tile's views.
rm -rf "$out"
run_session() {
  mode=$1 sdc=$2 corner=$3 kind=$4
  dir=$out/$mode/$corner/$kind
  mkdir -p "$dir"
  start=$(date +%s)
  eval "libraries=\$libraries_$corner"
  if [ "$kind" = views ]; then
    eval "libraries=\"\$libraries \$view_$corner\""
  fi
  if [ "$kind" = flat ]; then
    spef=${flat_top_spef//CORNER/$corner}
  else
    spef=${top_spef//CORNER/$corner}
  fi
  AGREEMENT_KIND=$kind AGREEMENT_OUT=$dir AGREEMENT_ROOT=$root AGREEMENT_LIBS="$libraries" \
  AGREEMENT_SDC="${sdc//,/ }" AGREEMENT_TOP_NETLIST=$top_netlist AGREEMENT_TILE_NETLIST=$tile_netlist \
  AGREEMENT_TOP_SPEF=$spef AGREEMENT_TILE_SPEF=${flat_tile_spef//CORNER/$corner} \
    timeout "$timeout" sta -no_splash -no_init -threads 1 -exit scripts/views_agreement.tcl > "$dir/session.log" 2>&1
  echo "$? $(( $(date +%s) - start ))" > "$dir/exit"
}

running=0
for entry in $modes; do
  for corner in $corners; do
    for kind in flat views; do
      if [ $running -ge $jobs ]; then
        wait -n
        running=$((running - 1))
      fi
      run_session "${entry%%:*}" "${entry#*:}" "$corner" "$kind" &
      running=$((running + 1))
    done
  done
done
wait

# COMPARISON
# Setup is judged at SS and hold at both corners, as in flat timing. A pin
# timed in one design and not in the other fails too.
compare() {
  python3 - "$out" "$setup_margin" "$hold_margin" "$timeout" $modes <<'EOF'
import os, sys
out, setup_margin, hold_margin, timeout = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4]
modes = [entry.split(':')[0] for entry in sys.argv[5:]]
margins = {'setup': setup_margin, 'hold': hold_margin}
verdict = 'pass'

def load(directory):
    code, seconds = 'none', '0'
    if os.path.exists(os.path.join(directory, 'exit')):
        code, seconds = open(os.path.join(directory, 'exit')).read().split()
    path = os.path.join(directory, 'pins.tsv')
    lines = open(path).read().splitlines() if os.path.exists(path) else []
    if code == '124':
        return None, 'time-out after %s s' % timeout
    if not lines or lines[-1] != 'end':
        return None, 'session ended early (exit %s), see %s/session.log' % (code, directory)
    rows = [line.split('\t') for line in lines[:-1]]
    problems = [row[1] for row in rows if row[0] == 'cannot']
    if problems:
        return None, problems[0]
    pins = {}
    for row in rows:
        if row[0] == 'pin':
            pins[row[1]] = (row[2], {'setup': row[3], 'hold': row[4]})
    return pins, '%s s' % seconds

print('tile views against flat timing, results in %s' % out)
print('margins: setup %.1f ps, hold %.1f ps' % (setup_margin, hold_margin))
for mode in modes:
    for corner in ('SS', 'FF'):
        flat, flat_note = load(os.path.join(out, mode, corner, 'flat'))
        views, views_note = load(os.path.join(out, mode, corner, 'views'))
        if flat is None or views is None:
            print('%-6s %-3s CANNOT RUN: %s' % (mode, corner, flat_note if flat is None else views_note))
            verdict = 'cannot'
            continue
        lines = []
        for check in ('setup', 'hold'):
            judged = check == 'hold' or corner == 'SS'
            differences, one_sided = [], []
            for pin in sorted(set(flat) | set(views)):
                a = flat.get(pin, ('', {}))[1].get(check, '-')
                b = views.get(pin, ('', {}))[1].get(check, '-')
                if a == '-' and b == '-':
                    continue
                if a == '-' or b == '-':
                    one_sided.append((pin, a, b))
                    continue
                differences.append((float(b) - float(a), pin, float(a), float(b)))
            worst = max(differences) if differences else None
            failed = judged and (one_sided or (worst and worst[0] > margins[check]))
            word = ('FAIL' if failed else 'pass') if judged else 'reported'
            if failed:
                verdict = 'fail' if verdict == 'pass' else verdict
            with open(os.path.join(out, mode, corner, check + '.tsv'), 'w') as table:
                table.write('pin\tflat_ps\tviews_ps\tviews_minus_flat_ps\n')
                for difference, pin, a, b in sorted(differences, reverse=True):
                    table.write('%s\t%.2f\t%.2f\t%.2f\n' % (pin, a, b, difference))
                for pin, a, b in one_sided:
                    table.write('%s\t%s\t%s\tone side only\n' % (pin, a, b))
            if worst:
                mean = sum(item[0] for item in differences) / len(differences)
                least = min(differences)
                lines.append('    %-5s %-8s %4d pins, views minus flat highest %+7.1f ps at %s (flat %.1f, views %.1f), lowest %+7.1f at %s, mean %+6.1f; worst slack flat %.1f, views %.1f'
                             % (check, word, len(differences), worst[0], worst[1], worst[2], worst[3], least[0], least[1], mean,
                                min(item[2] for item in differences), min(item[3] for item in differences)))
            else:
                lines.append('    %-5s %-8s no pin timed in both' % (check, word))
            if one_sided:
                lines.append('          %d pins timed on one side only, first %s (flat %s, views %s)' % ((len(one_sided),) + one_sided[0]))
        print('%-6s %-3s (%s, %s)' % (mode, corner, flat_note, views_note))
        print('\n'.join(lines))
print({'pass': 'VIEWS AGREEMENT PASS', 'fail': 'VIEWS AGREEMENT FAIL', 'cannot': 'VIEWS AGREEMENT CANNOT RUN'}[verdict])
sys.exit({'pass': 0, 'fail': 1, 'cannot': 2}[verdict])
EOF
}
compare | tee "$out/summary.txt"
exit "${PIPESTATUS[0]}"
