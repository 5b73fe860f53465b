#!/bin/bash
# Run under bash also when started by sh.
[ -n "${BASH_VERSION:-}" ] || exec bash "$0" "$@"
set -u
cd "$(dirname "$0")/.."
root=$(pwd)

# OPTIONS
level=top
development=
case_file=
while [ $# -gt 0 ]; do
  case "$1" in
    --tile) level=tile ;;
    --development) development=${2:?--development needs a folder or an .odb}; shift ;;
    --case) case_file=${2:?--case needs a file}; shift ;;
    *) echo "usage: $0 [--tile] [--development FOLDER|ODB] [--case FILE]" >&2; exit 2 ;;
  esac
  shift
done

# INPUTS
top_out=build/signoff/xte_top
tile_out=build/signoff/xte_tile
export FLAT_TOP_NETLIST=${FLAT_TOP_NETLIST:-$top_out/layout/final.v}
export FLAT_TOP_SPEF=${FLAT_TOP_SPEF:-$top_out/parasitics/CORNER.spef}
export FLAT_TILE_NETLIST=${FLAT_TILE_NETLIST:-$tile_out/layout/final.v}
export FLAT_TILE_SPEF=${FLAT_TILE_SPEF:-$tile_out/parasitics/CORNER.spef}
export FLAT_TILE_SPEF_INSTANCES=
corners="SS FF"
timeout=${FLAT_TIMEOUT:-1800}
jobs=${FLAT_JOBS:-2}
[ "$jobs" -gt 3 ] && jobs=3
modes=
out=build/checks_timing/$level

# A case replaces some of the settings above.
if [ -n "$case_file" ]; then
  [ -r "$case_file" ] || { echo "CANNOT RUN: no case file $case_file"; exit 2; }
  . "$case_file"
  out=build/checks_timing/cases/$(basename "$case_file" .env)
fi
if [ -n "$development" ] && [ -z "$case_file" ]; then
  out=build/checks_timing/development
fi

# MODES
if [ -z "$modes" ]; then
  config=signoff/xte_$level.toml
  modes=$(python3 -c '
import sys, tomllib
with open(sys.argv[1], "rb") as file:
    entries = tomllib.load(file).get("mode", [])
for entry in entries:
    print(entry["name"] + ":" + ",".join(entry["sdc"]))
' "$config") || { echo "CANNOT RUN: no modes in $config"; exit 2; }
fi
if [ -z "$modes" ]; then
  echo "CANNOT RUN: no modes"
  exit 2
fi

# LIBERTY
# OpenSTA passes no rising edge through the ICG when ENA or SE is held at 1
# (shift mode), which leaves the gated registers untimed. The condition on the
# clock arc's falling half is what stops it, so a run-time copy of each SEQ
# view drops that condition.
rm -rf "$out"
mkdir -p "$out/liberty"
flow_libraries() {
  printf 'include $(FLOW_HOME)/platforms/asap7/config.mk\nlibraries:\n\t@echo $(%s_NLDM_LIB_FILES)\n' "$1" |
    make -s -f - libraries PLATFORM_DIR="$FLOW_HOME/platforms/asap7" ASAP7_USE_VT="RVT LVT SLVT"
}
for corner in $corners; do
  case $corner in
    SS) list=WC ;;
    FF) list=BC ;;
  esac
  files=$(flow_libraries $list)
  if [ -z "$files" ]; then
    echo "CANNOT RUN: no $list Liberty list from the platform"
    exit 2
  fi
  libraries=
  for file in $files; do
    case $(basename "$file") in
      asap7sc7p5t_SEQ_*)
        copy=$out/liberty/$(basename "$file")
        awk '/timing_type : combinational_fall;/ { fall = 1; print; next }
             fall && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ { fall = 0; dropped++; next }
             { fall = 0; print }
             END { if (!dropped) exit 1 }' "$file" > "$copy" ||
          { echo "CANNOT RUN: no ICG clock condition found in $file"; exit 2; }
        file=$root/$copy ;;
    esac
    libraries="$libraries $file"
  done
  for macro in fakeram_256x128 fakeram7_256x32 fakeram7_64x256; do
    libraries="$libraries $FLOW_HOME/platforms/asap7/lib/NLDM/$macro.lib"
  done
  eval "libraries_$corner=\"$libraries\""
done

# DEVELOPMENT INPUTS
# The flow's routed top (6_final.v, 6_final.spef) or a database of the top,
# whose netlist and placement-estimated parasitics are written once here.
# Such a run shows the method and the figures, never a pass. A case may still
# name other inputs.
if [ -n "$development" ]; then
  if [ -d "$development" ] && [ -f "$development/6_final.v" ]; then
    top_netlist=$development/6_final.v
    top_spef=$development/6_final.spef
  elif [ -f "$development" ] && [ "${development##*.}" = odb ]; then
    written=build/checks_timing/development_top/$(basename "$development" .odb)
    top_netlist=$written.v
    top_spef=$written.spef
    if [ ! -s "$top_spef" ] || [ "$development" -nt "$top_spef" ]; then
      mkdir -p "$(dirname "$written")"
      cat > "$written.tcl" <<EOF
read_db $root/$development
foreach library {$libraries_SS} { read_liberty \$library }
source \$::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [\$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [\$master getName]]} { lappend physical [\$master getName] }
  }
}
write_verilog -remove_cells \$physical $root/$top_netlist
estimate_parasitics -placement -spef_file $root/$top_spef
EOF
      rm -f "$top_spef"
      timeout "$timeout" openroad -no_init -no_splash -threads 1 -exit "$written.tcl" > "$written.log" 2>&1 && [ -s "$top_spef" ] ||
        { echo "CANNOT RUN: writing the top from $development failed, see $written.log"; exit 2; }
    fi
  else
    echo "CANNOT RUN: $development holds no 6_final.v and is no .odb"
    exit 2
  fi
  [ "$FLAT_TOP_NETLIST" = $top_out/layout/final.v ] && FLAT_TOP_NETLIST=$top_netlist
  [ "$FLAT_TOP_SPEF" = $top_out/parasitics/CORNER.spef ] && FLAT_TOP_SPEF=$top_spef
fi

# NETS NAMED AFTER AN INSTANCE
# OpenSTA reads a SPEF node "name:index" as a pin of the instance of that name
# whenever one exists, so a net named like its driving buffer (the top's clock
# trunk, padding and delay stages) loses its internal nodes (Warning 1652) and
# is timed without its RC. Such nets are renamed in run-time copies of the
# netlist and the parasitics, the same way in both, and the names are listed.
rename_shared_nets() {
  netlist=$1 spef_pattern=$2 copy=$3
  python3 - "$netlist" "$spef_pattern" "$copy" "$corners" <<'EOF'
import re, sys
netlist, spef_pattern, copy, corners = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4].split()
text = open(netlist).read()
instances = set(re.findall(r'^\s*[A-Za-z_]\w*\s+([A-Za-z_]\w*)\s*\(', text, re.M))
nets = set(re.findall(r'^\s*wire\s+([A-Za-z_]\w*)\s*;', text, re.M))
shared = sorted(instances & nets)
open(copy + '.renamed', 'w').write(''.join(name + '\n' for name in shared))
if not shared:
    sys.exit(0)
token = re.compile(r'(?<![\w\\$.\[])(' + '|'.join(map(re.escape, shared)) + r')(?![\w$.\[])')
declaration = re.compile(r'^(\s*[A-Za-z_]\w*\s+)([A-Za-z_]\w*)(\s*\(.*)$')
lines = []
for line in text.split('\n'):
    found = declaration.match(line)
    if found:
        line = found.group(1) + found.group(2) + token.sub(r'\1_net', found.group(3))
    else:
        line = token.sub(r'\1_net', line)
    lines.append(line)
open(copy + '.v', 'w').write('\n'.join(lines))
names = set(shared)
node = re.compile(r'(?<![\w\\$.\[*])(' + '|'.join(map(re.escape, shared)) + r')(?=:\d+\b)')
for corner in sorted(set(corners)):
    source = spef_pattern.replace('CORNER', corner)
    target = (copy + '_CORNER.spef').replace('CORNER', corner)
    with open(source) as spef:
        lines = spef.readlines()
    # With a name map, each such net gets an index of its own.
    index = {}
    for line in lines:
        parts = line.split()
        if len(parts) == 2 and re.fullmatch(r'\*\d+', parts[0]) and parts[1] in names:
            index.setdefault(parts[1], []).append(parts[0])
    used = {line.split()[1] for line in lines if line.startswith('*D_NET *')}
    top = max([int(line.split()[0][1:]) for line in lines if re.match(r'\*\d+ ', line)] or [0])
    moved = {}
    for name, keys in sorted(index.items()):
        for key in keys:
            if key in used:
                top += 1
                moved[key] = ('*%d' % top, name + '_net')
    internal = re.compile(r'(\*\d+):(\d+)\b')
    with open(target, 'w') as out:
        for line in lines:
            parts = line.split()
            if line.startswith('*NAME_MAP'):
                out.write(line)
                for key, (new, name) in moved.items():
                    out.write('%s %s\n' % (new, name))
                continue
            if line.startswith('*D_NET ') and len(parts) > 1:
                if parts[1] in moved:
                    line = line.replace(parts[1], moved[parts[1]][0], 1)
                elif parts[1] in names:
                    line = line.replace(parts[1], parts[1] + '_net', 1)
            elif moved:
                line = internal.sub(lambda found: (moved[found.group(1)][0] if found.group(1) in moved else found.group(1)) + ':' + found.group(2), line)
            else:
                line = node.sub(r'\1_net', line)
            out.write(line)
EOF
}

if [ $level = top ] && [ -r "$FLAT_TOP_NETLIST" ]; then
  mkdir -p "$out/top"
  rename_shared_nets "$FLAT_TOP_NETLIST" "$FLAT_TOP_SPEF" "$out/top/xte_top" ||
    { echo "CANNOT RUN: the top's nets could not be renamed"; exit 2; }
  if [ -s "$out/top/xte_top.renamed" ]; then
    FLAT_TOP_NETLIST=$out/top/xte_top.v
    FLAT_TOP_SPEF=$out/top/xte_top_CORNER.spef
  fi
fi

# NETS ACROSS A TILE EDGE
# OpenSTA keeps one parasitic network for each net of the flat design, keyed
# by its top-level net, so a net that crosses a tile edge cannot take its
# part inside the tile from the tile's SPEF and its part outside from the
# top's: one of the two reads is lost, and a tile output then read 17 ps
# early at FF (R10). Each such net is joined here into one network in a
# run-time copy of the top's parasitics, with the tile's part named through
# its instance and its coupling capacitance grounded, as read_spef does by
# default. The tile's own copy keeps only the nets inside the tile.
stitch_tile_edges() {
  netlist=$1 top_pattern=$2 tile_pattern=$3 copy=$4
  python3 - "$netlist" "$top_pattern" "$tile_pattern" "$copy" "$corners" "$FLAT_TILE_SPEF_INSTANCES" <<'EOF'
import re, sys
netlist, top_pattern, tile_pattern, copy, corners, chosen = sys.argv[1:7]
tiles = re.findall(r'^\s*xte_tile\s+(\S+)\s*\(', open(netlist).read(), re.M)
if chosen.split():
    tiles = [tile for tile in tiles if tile in chosen.split()]
if not tiles:
    sys.exit('no xte_tile instances in %s' % netlist)

def sections(path):
    header, nets, current = [], [], None
    with open(path) as spef:
        for line in spef:
            if line.startswith('*D_NET '):
                current = [line]
                nets.append(current)
            elif current is not None:
                current.append(line)
                if line.startswith('*END'):
                    current = None
            elif not nets:
                header.append(line)
    return header, nets

def name_map(header):
    names = {}
    for line in header:
        parts = line.split()
        if len(parts) == 2 and re.fullmatch(r'\*\d+', parts[0]):
            names[parts[0]] = parts[1]
    return names

def parts_of(net):
    found = {'*CONN': [], '*CAP': [], '*RES': []}
    key = None
    for line in net[1:]:
        word = line.split()[0] if line.split() else ''
        if word in found:
            key = word
        elif word == '*END':
            key = None
        elif key and word:
            found[key].append(line.split())
    return found

for corner in sorted(set(corners.split())):
    top_header, top_nets = sections(top_pattern.replace('CORNER', corner))
    tile_header, tile_nets = sections(tile_pattern.replace('CORNER', corner))
    top_names, tile_names = name_map(top_header), name_map(tile_header)
    instance_keys = {key: name for key, name in top_names.items() if name in tiles}

    # The tile's nets that reach a port, by port name.
    edge_nets, inner = {}, []
    for net in tile_nets:
        ports = [line.split()[1] for line in net if line.startswith('*P ')]
        if len(ports) > 1:
            sys.exit('tile net %s reaches %d ports' % (net[0].split()[1], len(ports)))
        if ports:
            edge_nets[ports[0]] = net
        else:
            inner.append(net)

    # A node of the tile's net is its port, one of its own internal nodes or
    # a pin that its connections list. Any other is on a neighbouring net.
    def tile_node(token, tile, net_key, port, pins, edge_node, offset):
        if token == port:
            return edge_node
        key, _, rest = token.partition(':')
        if key == net_key:
            return '%s:%d' % (offset[0], offset[1] + int(rest))
        if token in pins:
            return '%s/%s:%s' % (tile, tile_names.get(key, key), rest)
        return None

    joined = 0
    with open(copy + '_stitched_%s.spef' % corner, 'w') as out:
        out.writelines(top_header)
        for net in top_nets:
            found = parts_of(net)
            edges = []
            for entry in found['*CONN']:
                key, _, port = entry[1].partition(':')
                if entry[0] == '*I' and key in instance_keys and port in edge_nets:
                    edges.append((instance_keys[key], port, entry[1]))
            if not edges:
                out.writelines(net)
                continue
            joined += 1
            net_key = net[0].split()[1]
            total = float(net[0].split()[2])
            conn = [' '.join(entry) for entry in found['*CONN']]
            caps = [entry[1:] for entry in found['*CAP']]
            resistors = [entry[1:] for entry in found['*RES']]
            for position, (tile, port, edge_node) in enumerate(edges):
                inside = edge_nets[port]
                inside_key = inside[0].split()[1]
                total += float(inside[0].split()[2])
                offset = (net_key, 1000000 * (position + 1))
                inside_parts = parts_of(inside)
                pins = {entry[1] for entry in inside_parts['*CONN'] if entry[0] == '*I'}
                for entry in inside_parts['*CONN']:
                    if entry[0] == '*I':
                        node = tile_node(entry[1], tile, inside_key, port, pins, edge_node, offset)
                        if node is None:
                            sys.exit('pin %s of tile net %s not found' % (entry[1], inside_key))
                        conn.append(' '.join(['*I', node] + entry[2:]))
                for entry in inside_parts['*CAP']:
                    nodes = [tile_node(token, tile, inside_key, port, pins, edge_node, offset) for token in entry[1:-1]]
                    own = [node for node in nodes if node is not None]
                    if not own:
                        sys.exit('capacitor %s of tile net %s has no node of the net' % (entry[0], inside_key))
                    caps.append(own[:1] + [entry[-1]] if len(own) == 1 else own + [entry[-1]])
                for entry in inside_parts['*RES']:
                    nodes = [tile_node(token, tile, inside_key, port, pins, edge_node, offset) for token in entry[1:3]]
                    if None in nodes:
                        sys.exit('resistor %s of tile net %s leaves the net' % (entry[0], inside_key))
                    resistors.append(nodes + [entry[3]])
            out.write('*D_NET %s %.6g\n\n*CONN\n' % (net_key, total))
            out.writelines(line + '\n' for line in conn)
            out.write('\n*CAP\n')
            out.writelines('%d %s\n' % (index + 1, ' '.join(entry)) for index, entry in enumerate(caps))
            out.write('\n*RES\n')
            out.writelines('%d %s\n' % (index + 1, ' '.join(entry)) for index, entry in enumerate(resistors))
            out.write('*END\n\n')
    with open(copy + '_inside_%s.spef' % corner, 'w') as out:
        out.writelines(tile_header)
        for net in inner:
            out.writelines(net)
    print('%s: %d top nets joined with their tile parts, %d tile nets kept inside' % (corner, joined, len(inner)))
EOF
}

# A case may derive its inputs from those above.
if declare -F prepare_case > /dev/null; then
  prepare_case || { echo "CANNOT RUN: the case could not derive its inputs"; exit 2; }
fi

if [ $level = top ] && [ -r "$FLAT_TOP_NETLIST" ]; then
  mkdir -p "$out/top"
  stitch_tile_edges "$FLAT_TOP_NETLIST" "$FLAT_TOP_SPEF" "$FLAT_TILE_SPEF" "$out/top/xte" > "$out/top/stitch.log" 2>&1 ||
    { cat "$out/top/stitch.log"; echo "CANNOT RUN: the nets across the tile edges could not be joined"; exit 2; }
  FLAT_TOP_SPEF=$out/top/xte_stitched_CORNER.spef
  FLAT_TILE_SPEF=$out/top/xte_inside_CORNER.spef
fi

# SESSIONS
# The tile alone keeps a hold margin for the 4 to 6 ps that hold inside a
# block loses in flat timing.
if [ $level = tile ]; then
  hold_limit=6.0
else
  hold_limit=0.0
fi

# One sta session per mode and corner, so that each reads one corner's views.
run_session() {
  mode=$1 sdc=$2 corner=$3
  dir=$out/$mode/$corner
  mkdir -p "$dir"
  start=$(date +%s)
  eval "libraries=\$libraries_$corner"
  FLAT_LEVEL=$level FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_SDC="${sdc//,/ }" \
  FLAT_LIBS="$libraries" FLAT_OUT=$dir FLAT_ROOT=$root FLAT_HOLD_LIMIT=$hold_limit \
    timeout "$timeout" sta -no_splash -no_init -threads 1 -exit scripts/flat_timing.tcl > "$dir/session.log" 2>&1
  code=$?
  echo "$code $(( $(date +%s) - start ))" > "$dir/exit"
}

running=0
for entry in $modes; do
  for corner in $corners; do
    if [ $running -ge $jobs ]; then
      wait -n
      running=$((running - 1))
    fi
    run_session "${entry%%:*}" "${entry#*:}" "$corner" &
    running=$((running + 1))
  done
done
wait

# SUMMARY
summary() {
  verdict=pass
  echo "flat timing, $level level${development:+, development run on $development}, results in $out"
  if [ -s "$out/top/xte_top.renamed" ]; then
    echo "$(wc -l < "$out/top/xte_top.renamed") top nets named after an instance were renamed, listed in $out/top/xte_top.renamed"
  fi
  if [ -s "$out/top/stitch.log" ]; then
    sed 's/^/parasitics /' "$out/top/stitch.log"
  fi
  for entry in $modes; do
    mode=${entry%%:*}
    for corner in $corners; do
      dir=$out/$mode/$corner
      code=none seconds=0
      [ -r "$dir/exit" ] && read -r code seconds < "$dir/exit"
      result=$dir/result.tsv
      status=cannot
      note=
      if [ "$code" = 124 ]; then
        note="time-out after $timeout s"
      elif [ ! -s "$result" ] || [ "$(tail -n 1 "$result")" != end ]; then
        note="session ended early (exit $code), see $dir/session.log"
      else
        status=$(awk -F '\t' '$1 == "status" { print $2 }' "$result")
        note=$(awk -F '\t' '$1 == "cannot" { print $2; exit }' "$result")
      fi
      case $status in
        pass) word=PASS ;;
        fail) word=FAIL; [ $verdict = pass ] && verdict=fail ;;
        *) word="CANNOT RUN"; verdict=cannot ;;
      esac
      printf '%-6s %-3s %-10s (%s s)%s\n' "$mode" "$corner" "$word" "$seconds" "${note:+: $note}"
      [ -s "$result" ] && awk -F '\t' '
        $1 == "check" { printf "    %-6s WNS %8.1f ps  TNS %10.1f ps  %5d violated  %s\n", $2, $3, $4, $5, $6 }
        $1 == "part" { printf "    worst %-5s at the registers of the %s: %8.1f ps\n", $3, $2, $4 }
        $1 == "boundary" && $4 != "-" { printf "    %-12s %-5s worst %8.1f ps over %d pins\n", $2, $3, $4, $5 }
        $1 == "insertion" { printf "    insertion %-16s %6d  min %6.1f  mean %6.1f  max %6.1f\n", $2, $3, $4, $5, $6 }
        $1 == "clock" { printf "    clock %-28s %7.1f ps  (%s to %s)  %s\n", $2, $3, $4, $5, $6 }
        $1 == "scan_enable" { printf "    scan_en to the farthest %s: %7.1f ps at %s (%d of %d reached, no limit)\n", $2, $3, $4, $5, $6 }
        $1 == "fail" { printf "    FAIL: %s\n", $2 }' "$result"
    done
  done
  if [ -n "$development" ] && [ $verdict = pass ]; then
    verdict=development
  fi
  case $verdict in
    pass) echo "FLAT TIMING PASS"; return 0 ;;
    fail) echo "FLAT TIMING FAIL"; return 1 ;;
    development) echo "FLAT TIMING DEVELOPMENT RUN, NOT A PASS"; return 3 ;;
    *) echo "FLAT TIMING CANNOT RUN"; return 2 ;;
  esac
}
summary | tee "$out/summary.txt"
exit "${PIPESTATUS[0]}"
