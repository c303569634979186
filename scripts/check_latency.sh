#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

design=${DESIGN:-design.json}
work=${LATENCY_WORK:-build/checks/latency}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cell_model=${LATENCY_CELLS:-$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v}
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
  [[ -f $cell_model ]] || fail "cell model $cell_model not found"
  mkdir -p "$work"

  # sources, macro models and bench from the design description
  mapfile -t sources < <(python3 - "$design" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
for name in design["macros"]:
    print(f"model/macro/{name}.sv")
for path in design["files"] + bench["files"]:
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

  # build
  # the kit's cell model serves for the clock gates, since Verilator skips its
  # specify blocks. The testbench's initial process is one coroutine of about
  # 20 MB of C++, which builds in about a minute at -O0 and takes over 20
  # minutes at -O1 or -Os, so every object is built at -O0.
  # PWS_INTERNAL_EVENTS lets the bench read the ready queues, the grant register
  # and the slot clocks, which exist by name only in this RTL build.
  rm -rf "$work/obj"
  if ! timeout 1800 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
       -Mdir "$work/obj" -o bench +define+PWS_INTERNAL_EVENTS \
       -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
       "$cell_model" "${sources[@]}" > "$work/build.log" 2>&1; then
    tail -40 "$work/build.log"
    fail "verilator could not build the bench, see $work/build.log"
  fi

  # run
  log=$work/latency.log
  status=0
  timeout 300 "$work/obj/bench" +test=latency > "$log" 2>&1 || status=$?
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
