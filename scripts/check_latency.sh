#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

design=${DESIGN:-design.json}
work=${LATENCY_WORK:-build/checks/latency}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cell_model=${LATENCY_CELLS:-$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v}
cell_dir=${LATENCY_CELL_DIR:-$flow_home/platforms/asap7/verilog/stdcell}
netlist=${LATENCY_NETLIST:-}
jobs=${LATENCY_JOBS:-4}
build_limit=${LATENCY_BUILD_TIMEOUT:-1800}
run_limit=${LATENCY_RUN_TIMEOUT:-300}
log=${LATENCY_LOG:-}

fail() {
  echo "LATENCY FAIL: $*"
  exit 1
}

# with LATENCY_LOG set, a saved log is parsed and nothing is built
if [[ -z $log ]]; then
  command -v verilator >/dev/null || fail "verilator not found"
  command -v python3 >/dev/null || fail "python3 not found"
  [[ -f $design ]] || fail "$design not found"
  if [[ -n $netlist ]]; then
    [[ -f $netlist ]] || fail "netlist $netlist not found"
  else
    [[ -f $cell_model ]] || fail "cell model $cell_model not found"
  fi
  mkdir -p "$work"

  # sources, macro models and bench from the design description
  mapfile -t sources < <(python3 - "$design" "${netlist:+netlist}" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
for name in design["macros"]:
    print(f"model/macro/{name}.sv")
for path in ([] if sys.argv[2] else design["files"]) + bench["files"]:
    print(path)
print("--top-module", bench["top"], sep="\n")
print("--timescale", bench["timescale"], sep="\n")
for path in design["inc"] + bench["inc"]:
    print(f"-I{path}")
EOF
  )
  # LATENCY_RESIDENT stands in for the slot table, for the failing case of the
  # clock gating check
  if [[ -n ${LATENCY_RESIDENT:-} ]]; then
    for index in "${!sources[@]}"; do
      [[ ${sources[$index]} == rtl/pws_resident.sv ]] && sources[$index]=$LATENCY_RESIDENT
    done
  fi
  for item in "${sources[@]}"; do
    [[ $item == *.sv && ! -f $item ]] && fail "$item not found"
  done

  # gate netlist in place of the RTL
  # the kit models only the RVT cells. Every Vt has the same function, so the
  # LVT and SLVT masters are read as their RVT twins in a copy of the netlist.
  if [[ -n $netlist ]]; then
    cells=()
    for name in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do
      cells+=("$cell_dir/asap7sc7p5t_$name.v")
    done
    cells+=("$cell_dir/empty.v")
    for file in "${cells[@]}"; do
      [[ -f $file ]] || fail "cell model $file not found"
    done
    sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' "$netlist" > "$work/netlist_rvt.v"

    # The clock tree has no delay in this simulation, so the bench's drives and
    # samples at a clock edge race the leaf clocks of the netlist. A wrapper
    # moves every pin but the clocks 50 ps after the edge to avoid this.
    python3 - "$design" "$work/netlist_rvt.v" "$work/netlist_pins.v" <<'EOF' || exit 1
import json, re, sys
design_file, netlist_file, pins_file = sys.argv[1:]
top = json.load(open(design_file))["top"]
text = open(netlist_file).read()

header = re.search(rf'^module {top}\s*\(([^;]*)\);', text, re.M)
if not header:
    sys.exit(f"LATENCY FAIL: no module {top} in {netlist_file}")
names = [name.strip() for name in header.group(1).split(',')]
ports = re.findall(r'^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;', text[header.end():], re.M)
if sorted(names) != sorted(name for _, _, name in ports):
    sys.exit(f"LATENCY FAIL: the port declarations of {top} in {netlist_file} do not match its port list")
open(netlist_file, 'w').write(text[:header.start()] + f'module {top}_gates (' + text[header.start():].split('(', 1)[1])

connections = []
with open(pins_file, 'w') as pins:
    pins.write(f'`timescale 1ns/1ps\nmodule {top} ({", ".join(names)});\n')
    for direction, width, name in ports:
        pins.write(f'  {direction} {width}{name};\n')
        if 'clk' in name:
            connections.append(f'.{name}({name})')
            continue
        pins.write(f'  wire {width}{name}_gates;\n')
        if direction == 'input':
            pins.write(f'  assign #0.05 {name}_gates = {name};\n')
        else:
            pins.write(f'  assign #0.05 {name} = {name}_gates;\n')
        connections.append(f'.{name}({name}_gates)')
    pins.write(f'  {top}_gates gates ({", ".join(connections)});\nendmodule\n')
EOF
    sources=("$work/netlist_rvt.v" "$work/netlist_pins.v" "${sources[@]}")
    options=(-Wno-SPECIFYIGN)
  else
    cells=("$cell_model")
    options=(+define+PWS_INTERNAL_EVENTS)
  fi

  # build
  # in the RTL build the kit's cell model serves for the clock gates, since
  # Verilator skips its specify blocks. The testbench's initial process is one
  # coroutine of about 20 MB of C++, which builds in about a minute at -O0 and
  # takes over 20 minutes at -O1 or -Os, so every object is built at -O0.
  # PWS_INTERNAL_EVENTS lets the bench read the ready queues, the grant register
  # and the slot clocks, which exist by name only in the RTL.
  rm -rf "$work/obj"
  if ! timeout "$build_limit" verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$jobs" \
       -Mdir "$work/obj" -o bench "${options[@]}" \
       -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
       "${cells[@]}" "${sources[@]}" > "$work/build.log" 2>&1; then
    tail -40 "$work/build.log"
    fail "verilator could not build the bench, see $work/build.log"
  fi

  # run
  log=$work/latency.log
  status=0
  timeout "$run_limit" "$work/obj/bench" +test=latency > "$log" 2>&1 || status=$?
  [[ $status -eq 0 ]] || { tail -20 "$log"; fail "bench ended with status $status"; }
fi

[[ -f $log ]] || fail "log $log not found"

# figures
stamp_line='^latency: first beat by edge (-?[0-9]+) after the closing stamp or expiry \(bound [0-9]+\)$'
queue_line='^latency: ready queue write by edge (-?[0-9]+) after the closing stamp or expiry \(bound [0-9]+\)$'
grant_line='^latency: first beat by edge (-?[0-9]+) after the grant \(bound [0-9]+\)$'
credit_line='^latency: first beat by edge (-?[0-9]+) after a credit \(bound [0-9]+\)$'
completion_line='^latency: fence by edge (-?[0-9]+) after the last completion \(bound [0-9]+\)$'
tile_end_line='^latency: fence by edge (-?[0-9]+) after a tile end with nothing in flight \(bound [0-9]+\)$'

declare -A figure
while IFS= read -r line; do
  if [[ $line =~ $stamp_line ]]; then
    path=stamp
  elif [[ $line =~ $queue_line ]]; then
    path=queue
  elif [[ $line =~ $grant_line ]]; then
    path=grant
  elif [[ $line =~ $credit_line ]]; then
    path=credit
  elif [[ $line =~ $completion_line ]]; then
    path=completion
  elif [[ $line =~ $tile_end_line ]]; then
    continue
  else
    fail "unparsed line in $log: $line"
  fi
  if [[ -n $netlist && ( $path == queue || $path == grant ) ]]; then
    fail "$path latency in $log, which only a build with PWS_INTERNAL_EVENTS prints"
  fi
  [[ -z ${figure[$path]:-} ]] || fail "$path latency printed twice in $log"
  figure[$path]=${BASH_REMATCH[1]}
done < <(grep '^latency:' "$log" || true)

# limits
declare -A limit=([stamp]=11 [queue]=6 [grant]=5 [credit]=6 [completion]=5)
declare -A title=(
  [stamp]="closing stamp to first beat"
  [queue]="stamp to ready queue"
  [grant]="grant to first beat"
  [credit]="credit to first beat"
  [completion]="completion to fence"
)

failures=0
paths=(stamp queue grant credit completion)
# a netlist keeps only the pins
[[ -z $netlist ]] || paths=(stamp credit completion)
for path in "${paths[@]}"; do
  value=${figure[$path]:-}
  if [[ -z $value ]]; then
    verdict="missing"
  elif (( value < 0 )); then
    verdict="not measured"
  elif (( value > limit[$path] )); then
    verdict="over"
  else
    verdict="ok"
  fi
  [[ $verdict == ok ]] || failures=$((failures + 1))
  printf 'LATENCY: %-28s %4s  limit %2d  %s\n' "${title[$path]}" "${value:--}" "${limit[$path]}" "$verdict"
done

# the bounds of the internal events and the clock gating check fail the bench itself
bench_verdict=$(grep '^BENCH ' "$log" | tail -1 || true)
bench_failures=$(grep -c '^BENCH FAIL' "$log" || true)
printf 'LATENCY: %-28s %s\n' "bench verdict" "${bench_verdict:-missing}"

if [[ $bench_verdict != "BENCH PASS" || $bench_failures -ne 0 ]]; then
  echo "LATENCY FAIL: the bench did not pass in $log"
  failures=$((failures + 1))
fi
if (( failures > 0 )); then
  echo "LATENCY FAIL: $failures of $(( ${#paths[@]} + 1 )) items (the latencies and the bench verdict) failed in $log"
  exit 1
fi
echo "LATENCY PASS: all ${#paths[@]} latencies within their limits and the bench passed in $log"
