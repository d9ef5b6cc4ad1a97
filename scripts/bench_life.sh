#!/usr/bin/env bash
# Builds the testbench twice in the simulator that sign-off runs it in, once as sign-off
# builds it and once with the dead-assignment pass off (-fno-life), runs every run of the
# design description in both, and fails when any log differs, a build fails or a run ends
# without its BENCH line. The simulator's own report lines (wall time, CPU, memory) are
# left out of the comparison.
#
#   scripts/bench_life.sh DESIGN_JSON OUT_DIR          the bench, every run
#   scripts/bench_life.sh --case FILE.sv OUT_DIR       a lone module named t, one run
set -u

strip_report() { grep -v -E '^- (S i m u l a t i o n|Verilator: (\$finish|cpu|walltime))' "$1"; }

if [ "${1:-}" = "--case" ]; then
  case_file=$2
  out=$3
  rm -rf "$out" && mkdir -p "$out"
  for variant in default nolife; do
    flag=""
    [ "$variant" = nolife ] && flag="-fno-life"
    verilator --binary --timing -Wno-fatal $flag -j 4 --Mdir "$out/$variant" --top-module t -o sim \
      "$case_file" > "$out/$variant.build.log" 2>&1 || { echo "FAIL  build of $case_file ($variant)"; exit 1; }
    "$out/$variant/sim" > "$out/$variant.log" 2>&1 || { echo "FAIL  run of $case_file ($variant)"; exit 1; }
  done
  if diff <(strip_report "$out/default.log") <(strip_report "$out/nolife.log") > "$out/diff.txt"; then
    echo "PASS  $case_file: same output with and without the dead-assignment pass"
    exit 0
  fi
  echo "FAIL  $case_file: output differs without the dead-assignment pass"
  sed 's/^/      /' "$out/diff.txt"
  exit 1
fi

json=$1
out=$2
rm -rf "$out" && mkdir -p "$out"
rtl=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$json") || exit 1
bench=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['bench']['files']))" "$json") || exit 1
python3 -c "import json, sys; [print(p) for p in json.load(open(sys.argv[1]))['bench']['plusargs']]" "$json" > "$out/runs.txt" || exit 1
[ -s "$out/runs.txt" ] || { echo "FAIL  no runs in $json"; exit 1; }
# The macros' simulation models lie in macros/ beside the first RTL file
macros=$(dirname "${rtl%% *}")/macros
ls "$macros"/*.sv > /dev/null || { echo "FAIL  no macro models in $macros"; exit 1; }

for variant in default nolife; do
  flag=""
  [ "$variant" = nolife ] && flag="-fno-life"
  verilator --binary --timing -Wno-fatal $flag -j 4 --Mdir "$out/$variant" --top-module orache_tb -o bench \
    "$macros"/*.sv $rtl $bench > "$out/$variant.build.log" 2>&1 || { echo "FAIL  bench build ($variant)"; exit 1; }
done

status=0
count=0
while read -r run; do
  count=$((count + 1))
  for variant in default nolife; do
    # shellcheck disable=SC2086
    "$out/$variant/bench" $run > "$out/$variant.$count.log" 2>&1
  done
  line=$(grep -E '^BENCH (PASS|FAIL)' "$out/default.$count.log")
  if [ -z "$line" ] || ! grep -q -E '^BENCH (PASS|FAIL)' "$out/nolife.$count.log"; then
    echo "FAIL  run $count ($run): no BENCH line"
    status=1
  elif diff <(strip_report "$out/default.$count.log") <(strip_report "$out/nolife.$count.log") > "$out/diff.$count.txt"; then
    echo "PASS  run $count ($run): same log, $line"
  else
    echo "FAIL  run $count ($run): log differs without the dead-assignment pass"
    head -5 "$out/diff.$count.txt" | sed 's/^/      /'
    status=1
  fi
done < "$out/runs.txt"
echo "bench_life: $count runs compared"
exit $status
