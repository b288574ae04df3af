#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# verilator_harness.sh : register port check of crux_ssr, C++ harness
# -----------------------------------------------------------------------------
# usage: scripts/verilator_harness.sh [design file ...]   (default: the crux_ssr RTL)

set -u
cd "$(dirname "$0")/.."

out=build/verilator_cpp
design=designs/crux_ssr.json
harness=tb/verilator/crux_ssr_harness.cpp
seeds=(1 2 3)
build_limit=900
run_limit=120

fail() { echo "VERILATOR_CPP FAIL ($1)"; exit 1; }

# design files
if [ $# -gt 0 ]; then
  rtl=("$@")
  tag=files_$(printf '%s\n' "$@" | md5sum | cut -c1-8)
else
  [ -f "$design" ] || fail "no $design"
  mapfile -t rtl < <(python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design"
                     python3 -c 'import tomllib,sys; [print(m) for x in tomllib.load(open(sys.argv[1],"rb")).get("macro",[]) for m in x.get("model",[])]' signoff/crux_ssr.toml)
  tag=rtl
fi
models=(tb/models/*.sv)
[ -e "${models[0]}" ] || models=()
[ ${#rtl[@]} -gt 0 ] || fail "empty design list"
for file in "${rtl[@]}" "${models[@]}" "$harness"; do
  [ -f "$file" ] || fail "no $file"
done
command -v verilator > /dev/null || fail "no verilator"

# build
obj=$out/$tag
mkdir -p "$out"
verilator --version
start=$(date +%s.%N)
# Statement reorder is off: it takes over ten minutes on this design and
# does not change what the model computes.
timeout "$build_limit" verilator --cc --exe --build --assert --timing --timescale 1ps/1ps -fno-reorder \
  --build-jobs 4 --verilate-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module crux_ssr -Mdir "$obj" -o crux_ssr_harness \
  "${rtl[@]}" "${models[@]}" "$harness" > "$out/$tag.build.log" 2>&1 \
  || { tail -20 "$out/$tag.build.log"; echo "VERILATOR_CPP FAIL (build)"; exit 1; }
[ -x "$obj/crux_ssr_harness" ] || { tail -20 "$out/$tag.build.log"; echo "VERILATOR_CPP FAIL (build)"; exit 1; }
printf 'build %.1f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"

# run
start=$(date +%s.%N)
timeout "$run_limit" "$obj/crux_ssr_harness" "${seeds[@]}" > "$out/$tag.run.log" 2>&1
status=$?
printf 'run   %.1f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"
grep -E '^seed |%Error' "$out/$tag.run.log" | head -40
result=$(grep -E '^VERILATOR_CPP (PASS|FAIL)' "$out/$tag.run.log" | tail -1)
if [ $status -eq 0 ] && [ "$result" = "VERILATOR_CPP PASS" ]; then
  echo "VERILATOR_CPP PASS"
elif [ $status -eq 124 ]; then
  fail "run over $run_limit s"
elif [ -n "$result" ] && [ "$result" != "VERILATOR_CPP PASS" ]; then
  echo "$result"
  exit 1
else
  tail -5 "$out/$tag.run.log"
  fail "exit $status"
fi
