#!/bin/bash
# Run under bash also when started by sh.
[ -n "${BASH_VERSION:-}" ] || exec bash "$0" "$@"
set -u
cd "$(dirname "$0")/.."
root=$(pwd)

# INPUTS
# The routed top as sign-off times it, the top's hand-off views and the
# tile's views that time the tiles inside it. Each path can be given in the
# environment. CORNER stands for SS, TT or FF in the parasitics.
netlist=${TOP_VIEWS_NETLIST:-build/signoff/xte_top/layout/final.v}
spef=${TOP_VIEWS_SPEF:-build/signoff/xte_top/parasitics/CORNER.spef}
views=${TOP_VIEWS_DIR:-build/views/xte_top}
tile_views=${TOP_VIEWS_TILE_VIEWS:-build/views/xte_tile}
out=${TOP_VIEWS_OUT:-build/checks_views/top}
corners=${TOP_VIEWS_CORNERS:-SS TT FF}
timeout=${TOP_VIEWS_TIMEOUT:-1800}
jobs=3

# MARGINS (ps)
# The views hold every figure to 0.00001 ps and their output tables are read
# at the port capacitance they were built at, so only rounding may separate
# them from the block, 0.001 ps as the sessions print them. 0.1 ps leaves room
# for the two timers' sums.
setup_margin=0.1
hold_margin=0.1
arrival_margin=0.1

cannot() {
  echo "CANNOT RUN: $1"
  echo "TOP VIEWS CANNOT RUN"
  exit 2
}

[ -n "${FLOW_HOME:-}" ] || cannot "FLOW_HOME is not set"
command -v sta > /dev/null || cannot "no sta"
[ -r "$netlist" ] || cannot "no netlist $netlist"
for corner in $corners; do
  case $corner in
    SS|TT|FF) ;;
    *) cannot "unknown corner $corner" ;;
  esac
  [ -s "${spef//CORNER/$corner}" ] || cannot "no parasitics ${spef//CORNER/$corner}"
done

# MODES
# Each mode's views are written from their own constraints, which the block
# is timed under here too.
modes="func:flow/xte_top/xte_top_views.sdc:xte_top_ shift:flow/xte_top/xte_top_shift_views.sdc:xte_top_shift_"
for entry in $modes; do
  sdc=${entry#*:}
  sdc=${sdc%%:*}
  [ -s "$sdc" ] || cannot "no view constraints $sdc"
done

# LIBERTY
# The platform's lists with the SRAM views and the tile's view of the corner.
# OpenSTA passes no rising edge through the ICG while SE is held at 1, so
# the SEQ libraries are read as copies without the condition on that clock
# arc, as the shift views are written.
case $out in
  /*) ;;
  *) out=$root/$out ;;
esac
rm -rf "$out"
mkdir -p "$out/liberty"
flow_libraries() {
  printf 'include $(FLOW_HOME)/platforms/asap7/config.mk\nlibraries:\n\t@echo $(%s_NLDM_LIB_FILES)\n' "$1" |
    make -s -f - libraries PLATFORM_DIR="$FLOW_HOME/platforms/asap7" ASAP7_USE_VT="RVT LVT SLVT"
}
for corner in $corners; do
  case $corner in
    SS) list=WC; view=slow ;;
    TT) list=TC; view=typical ;;
    FF) list=BC; view=fast ;;
  esac
  files=$(flow_libraries $list)
  [ -n "$files" ] || cannot "no $list Liberty list from the platform"
  libraries=
  for file in $files; do
    case $(basename "$file") in
      asap7sc7p5t_SEQ_*)
        copy=$out/liberty/$(basename "$file")
        awk '/timing_type : combinational_fall;/ { fall = 1; print; next }
             fall && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ { fall = 0; dropped++; next }
             { fall = 0; print }
             END { if (!dropped) exit 1 }' "$file" > "$copy" ||
          cannot "no ICG clock condition found in $file"
        file=$copy ;;
    esac
    libraries="$libraries $file"
  done
  for macro in fakeram_256x128 fakeram7_256x32 fakeram7_64x256; do
    libraries="$libraries $FLOW_HOME/platforms/asap7/lib/NLDM/$macro.lib"
  done
  tile=$tile_views/xte_tile_$view.lib
  [ -s "$tile" ] || cannot "no tile view $tile"
  eval "libraries_$corner=\"$libraries $tile\""
  eval "name_$corner=$view"
  for entry in $modes; do
    file=$views/${entry##*:}$view.lib
    [ -s "$file" ] || cannot "no view $file"
  done
done

# NETS NAMED AFTER AN INSTANCE
# OpenSTA reads a SPEF node "name:index" as a pin of the instance of that name
# whenever one exists, so a net named like its driving buffer (the clock
# trunk, delay stages and local clock buffers) loses its internal nodes
# (Warning 1652) and is timed without its RC. Such nets are renamed in
# run-time copies of the netlist and the parasitics, the same way in both,
# and the names are listed. Names are compared without their escapes, since
# the extraction escapes the dots of a name and the Verilog does not.
rename_shared_nets() {
  python3 - "$1" "$2" "$3" "$corners" <<'EOF'
import re, sys
netlist, spef_pattern, copy, corners = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4].split()
identifier = r'(\\\S+|[A-Za-z_][\w$]*)'

def bare(name):
    return name[1:] if name.startswith('\\') else name

text = open(netlist).read()
instances = {bare(name) for name in re.findall(r'^\s*[A-Za-z_]\w*\s+' + identifier + r'\s*\(', text, re.M)}
nets = {bare(name) for name in re.findall(r'^\s*wire\s+' + identifier + r'\s*;', text, re.M)}
shared = instances & nets
open(copy + '.renamed', 'w').write(''.join(name + '\n' for name in sorted(shared)))
if not shared:
    sys.exit(0)

token = re.compile(r'\\\S+|[A-Za-z_][\w$]*')
declaration = re.compile(r'^\s*[A-Za-z_]\w*\s+' + identifier + r'\s*\(')

def rename(found):
    name = found.group(0)
    if bare(name) not in shared:
        return name
    return name + '_net'

lines = []
for line in text.split('\n'):
    found = declaration.match(line)
    start = found.end(1) if found else 0
    lines.append(line[:start] + token.sub(rename, line[start:]))
open(copy + '.v', 'w').write('\n'.join(lines))

# In the parasitics a net node is "name:digits" and a cell pin "name:pin".
node = re.compile(r'((?:\\.|[^\s:\\])+):(\d+)(?=\s|$)')

def plain(name):
    return re.sub(r'\\(.)', r'\1', name)

for corner in sorted(set(corners)):
    source = spef_pattern.replace('CORNER', corner)
    target = (copy + '_CORNER.spef').replace('CORNER', corner)
    with open(source) as spef:
        lines = spef.readlines()
    keys = {}
    for line in lines:
        parts = line.split()
        if len(parts) == 2 and re.fullmatch(r'\*\d+', parts[0]) and plain(parts[1]) in shared:
            keys[parts[0]] = parts[1]
    used = {line.split()[1] for line in lines if line.startswith('*D_NET ')}
    top = max([int(line.split()[0][1:]) for line in lines if re.match(r'\*\d+ ', line)] or [0])
    moved = {}
    for key, name in sorted(keys.items()):
        if key in used:
            top += 1
            moved[key] = ('*%d' % top, name + '_net')

    def rename_node(found):
        name = found.group(1)
        if name in moved:
            return moved[name][0] + ':' + found.group(2)
        if not name.startswith('*') and plain(name) in shared:
            return name + '_net:' + found.group(2)
        return found.group(0)

    with open(target, 'w') as out:
        for line in lines:
            parts = line.split()
            if line.startswith('*NAME_MAP'):
                out.write(line)
                for new, name in moved.values():
                    out.write('%s %s\n' % (new, name))
                continue
            if line.startswith('*D_NET ') and len(parts) > 1:
                if parts[1] in moved:
                    line = line.replace(parts[1], moved[parts[1]][0], 1)
                elif not parts[1].startswith('*') and plain(parts[1]) in shared:
                    line = line.replace(parts[1], parts[1] + '_net', 1)
            elif not re.match(r'\*\d+ ', line):
                line = node.sub(rename_node, line)
            out.write(line)
EOF
}

mkdir -p "$out/block"
rename_shared_nets "$netlist" "$spef" "$out/block/xte_top" || cannot "the top's nets could not be renamed"
if [ -s "$out/block/xte_top.renamed" ]; then
  netlist=$out/block/xte_top.v
  spef=$out/block/xte_top_CORNER.spef
fi

# SESSIONS
# One sta session a mode, corner and side, the block or its view.
run_session() {
  mode=$1 sdc=$2 prefix=$3 corner=$4 side=$5
  dir=$out/$mode/$corner/$side
  mkdir -p "$dir"
  start=$(date +%s)
  eval "libraries=\$libraries_$corner name=\$name_$corner"
  TOP_VIEWS_SIDE=$side TOP_VIEWS_OUT=$dir TOP_VIEWS_ROOT=$root TOP_VIEWS_SDC=$sdc \
  TOP_VIEWS_LIBS="$libraries" TOP_VIEWS_NETLIST=$netlist TOP_VIEWS_SPEF=${spef//CORNER/$corner} \
  TOP_VIEWS_VIEW=$views/$prefix$name.lib \
    timeout "$timeout" sta -no_splash -no_init -threads 1 -exit scripts/top_views.tcl > "$dir/session.log" 2>&1
  echo "$? $(( $(date +%s) - start ))" > "$dir/exit"
}

running=0
for entry in $modes; do
  mode=${entry%%:*}
  rest=${entry#*:}
  for corner in $corners; do
    for side in block view; do
      if [ $running -ge $jobs ]; then
        wait -n
        running=$((running - 1))
      fi
      run_session "$mode" "${rest%%:*}" "${rest#*:}" "$corner" "$side" &
      running=$((running + 1))
    done
  done
done
wait

# COMPARISON
# Every kind is judged at every corner. A port and clock edge with a figure
# on one side only fails. The early arrival is reported, not judged: the view
# has one arc an output, with the late arrival, which the SoC reads for hold
# too.
compare() {
  python3 - "$out" "$timeout" "$setup_margin" "$hold_margin" "$arrival_margin" "$corners" $modes <<'EOF'
import os, sys
out, timeout = sys.argv[1], sys.argv[2]
margins = {'setup': float(sys.argv[3]), 'hold': float(sys.argv[4]), 'arrival': float(sys.argv[5])}
corners = sys.argv[6].split()
modes = [entry.split(':')[0] for entry in sys.argv[7:]]
kinds = [('setup', 'input', 0), ('hold', 'input', 1), ('arrival', 'output', 0), ('early', 'output', 1)]
verdict = 'pass'

def load(directory):
    code, seconds = 'none', '0'
    if os.path.exists(os.path.join(directory, 'exit')):
        code, seconds = open(os.path.join(directory, 'exit')).read().split()
    path = os.path.join(directory, 'ports.tsv')
    lines = open(path).read().splitlines() if os.path.exists(path) else []
    if code == '124':
        return None, 'time-out after %s s' % timeout
    if not lines or lines[-1] != 'end':
        return None, 'session ended early (exit %s), see %s/session.log' % (code, directory)
    rows = [line.split('\t') for line in lines[:-1]]
    problems = [row[1] for row in rows if row[0] == 'cannot']
    if problems:
        return None, problems[0]
    if code != '0':
        return None, 'session exit %s, see %s/session.log' % (code, directory)
    figures = {}
    for row in rows:
        if row[0] in ('input', 'output'):
            if len(row) != 5:
                return None, 'unparsed line in %s: %s' % (path, '\t'.join(row))
            figures[(row[0], row[1], row[2])] = row[3:5]
    return figures, '%s s' % seconds

print('top views against the routed top, results in %s' % out)
print('margins: setup %.1f ps, hold %.1f ps, arrival %.1f ps' % (margins['setup'], margins['hold'], margins['arrival']))
table = open(os.path.join(out, 'ports.tsv'), 'w')
table.write('mode\tcorner\tkind\tport\tclock\tblock_ps\tview_ps\tview_minus_block_ps\n')
for mode in modes:
    for corner in corners:
        block, block_note = load(os.path.join(out, mode, corner, 'block'))
        view, view_note = load(os.path.join(out, mode, corner, 'view'))
        if block is None or view is None:
            print('%-6s %-3s CANNOT RUN: %s' % (mode, corner, block_note if block is None else view_note))
            verdict = 'cannot'
            continue
        lines = []
        for kind, direction, index in kinds:
            judged = kind in margins
            differences, one_sided = [], []
            for key in sorted(set(block) | set(view)):
                if key[0] != direction:
                    continue
                a = block.get(key, ['-', '-'])[index]
                b = view.get(key, ['-', '-'])[index]
                if a == '-' and b == '-':
                    continue
                if a == '-' or b == '-':
                    one_sided.append((key[1], key[2], a, b))
                    table.write('%s\t%s\t%s\t%s\t%s\t%s\t%s\tone side only\n' % (mode, corner, kind, key[1], key[2], a, b))
                    continue
                difference = float(b) - float(a)
                differences.append((difference, key[1], key[2], float(a), float(b)))
                table.write('%s\t%s\t%s\t%s\t%s\t%s\t%s\t%.3f\n' % (mode, corner, kind, key[1], key[2], a, b, difference))
            worst = max(differences, key=lambda item: abs(item[0])) if differences else None
            failed = judged and bool(one_sided or (worst and abs(worst[0]) > margins[kind]))
            word = ('FAIL' if failed else 'pass') if judged else 'reported'
            if failed and verdict == 'pass':
                verdict = 'fail'
            if judged and not differences and not one_sided:
                verdict = 'fail' if verdict == 'pass' else verdict
                lines.append('    %-7s FAIL     no port timed on either side' % kind)
            elif worst:
                lines.append('    %-7s %-8s %4d ports, view minus block worst %+8.3f ps at %s %s (block %.3f, view %.3f)'
                             % (kind, word, len(differences), worst[0], worst[1], worst[2], worst[3], worst[4]))
            else:
                lines.append('    %-7s %-8s no port timed on both sides' % (kind, word))
            if one_sided:
                lines.append('            %d timed on one side only, first %s %s (block %s, view %s)' % ((len(one_sided),) + one_sided[0]))
        print('%-6s %-3s (block %s, view %s)' % (mode, corner, block_note, view_note))
        print('\n'.join(lines))
table.close()
print({'pass': 'TOP VIEWS PASS', 'fail': 'TOP VIEWS FAIL', 'cannot': 'TOP VIEWS CANNOT RUN'}[verdict])
sys.exit({'pass': 0, 'fail': 1, 'cannot': 2}[verdict])
EOF
}
compare | tee "$out/summary.txt"
exit "${PIPESTATUS[0]}"
