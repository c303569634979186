#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

slots=${SLOTS:-24}
design=${DESIGN:-design.json}
work=${BENCH_SLOTS_WORK:-build/checks/bench_slots_$slots}
cell_model=${BENCH_SLOTS_CELLS:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v}
jobs=${BENCH_SLOTS_JOBS:-4}
build_limit=${BENCH_SLOTS_BUILD_TIMEOUT:-1800}
run_limit=${BENCH_SLOTS_RUN_TIMEOUT:-300}

fail() {
  echo "BENCH SLOTS FAIL: $*"
  exit 1
}

usage() {
  echo "usage: SLOTS=N $0 [PLUSARGS ...]"
  echo "builds the bench of $design with the design and the bench at SLOTS=N (default 24) and runs each"
  echo "quoted set of plusargs, for example '+test=timeout' '+test=random +seed=1'; with none, every run of $design"
}

[[ ${1:-} == -h || ${1:-} == --help ]] && { usage; exit 0; }
[[ $slots =~ ^[0-9]+$ ]] && (( slots >= 8 && slots <= 24 )) || fail "SLOTS=$slots is outside 8 to 24"
command -v verilator >/dev/null || fail "verilator not found"
command -v python3 >/dev/null || fail "python3 not found"
[[ -f $design ]] || fail "$design not found"
[[ -f $cell_model ]] || fail "cell model $cell_model not found"
mkdir -p "$work"

# sources, period and runs from the design description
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
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
if (( $# > 0 )); then
  runs=("$@")
else
  mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
fi
for item in "${sources[@]}"; do
  [[ $item == *.sv && ! -f $item ]] && fail "$item not found"
done

# build
# PWS_BENCH_SLOTS sets SLOTS in the bench and its reference model, and the
# bench passes it to the design by a defparam, so the sign-off build, which
# leaves the define out, keeps the design's default. Every object is built at
# -O0, as in the latency check, because of the size of the bench's coroutine.
rm -rf "$work/obj"
if ! timeout "$build_limit" verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$jobs" \
     -Mdir "$work/obj" -o bench +define+PWS_BENCH_SLOTS="$slots" \
     -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
     "$cell_model" "${sources[@]}" > "$work/build.log" 2>&1; then
  tail -40 "$work/build.log"
  fail "verilator could not build the bench at SLOTS=$slots, see $work/build.log"
fi

# runs
failures=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed -E 's/^\+//; s/ +\+/,/g')
  log=$work/${name//[^A-Za-z0-9=,_-]/_}.log
  status=0
  # shellcheck disable=SC2086
  timeout "$run_limit" "$work/obj/bench" $run +period_ns="$period" > "$log" 2>&1 || status=$?
  last=$(grep -v "^- " "$log" | tail -1)
  if [[ $status -ne 0 || $last != "BENCH PASS" ]] || grep -q '^BENCH FAIL' "$log"; then
    grep '^BENCH FAIL' "$log" | head -5 || true
    printf 'BENCH SLOTS: %-24s fail (status %d) %s\n' "$name" "$status" "$log"
    failures=$((failures + 1))
  else
    printf 'BENCH SLOTS: %-24s pass\n' "$name"
  fi
done

if (( failures > 0 )); then
  fail "$failures of ${#runs[@]} runs did not pass at SLOTS=$slots"
fi
echo "BENCH SLOTS PASS: ${#runs[@]} runs passed at SLOTS=$slots"
