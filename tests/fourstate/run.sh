#!/usr/bin/env bash
# usage: tests/fourstate/run.sh [--out DIR] [--tree DIR] [--case DIR [--expect-unknown]]
# exit 0 pass, 1 unknown control output, 2 the check could not run
set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=build/fourstate/rcc_top
rtl=rtl
sim=sim
case_dir=
expect_unknown=0

while [ $# -gt 0 ]; do
  case "$1" in
    --out) out=$2; shift 2 ;;
    --tree) rtl=$2/rtl; sim=$2/sim; shift 2 ;;
    --case) case_dir=$2; shift 2 ;;
    --expect-unknown) expect_unknown=1; shift ;;
    *) echo "fourstate: unknown option $1" >&2; exit 2 ;;
  esac
done

cd "$root" || exit 2
mkdir -p "$out" || exit 2
rm -f "$out"/rcc_fourstate.vvp "$out"/compile.log "$out"/sim.log
start=$(date +%s)

# sources, with any file of the case taking the place of the RTL file of that name
if [ ! -f "$rtl/rcc_pkg.sv" ] || ! compgen -G "$sim/*.sv" > /dev/null; then
  echo "fourstate: no RTL in $rtl or no models in $sim"
  exit 2
fi
sources=("$rtl/rcc_pkg.sv")
replaced=0
for file in "$rtl"/*.sv; do
  [ "$file" = "$rtl/rcc_pkg.sv" ] && continue
  name=$(basename "$file")
  if [ -n "$case_dir" ] && [ -f "$case_dir/$name" ]; then
    sources+=("$case_dir/$name")
    replaced=$((replaced + 1))
  else
    sources+=("$file")
  fi
done
sources+=("$sim"/*.sv tests/fourstate/rcc_fourstate_tb.sv)

if [ -n "$case_dir" ] && [ "$replaced" -eq 0 ]; then
  echo "fourstate: case $case_dir replaces no RTL file"
  exit 2
fi

# compile
printf '%s\n' "${sources[@]}" > "$out/sources.txt"
if ! iverilog -g2012 -o "$out/rcc_fourstate.vvp" -s rcc_fourstate_tb "${sources[@]}" \
    > "$out/compile.log" 2>&1; then
  grep -v 'constant selects in always_' "$out/compile.log" | head -40
  echo "fourstate: compile failed, log in $out/compile.log"
  exit 2
fi

# Icarus makes an always_* block with a constant part select sensitive to the whole
# vector. That only costs run time, so the message is counted and not shown.
sorry=$(grep -c 'constant selects in always_' "$out/compile.log")
echo "fourstate: compiled ${#sources[@]} files, $sorry sensitivity notes from Icarus"

# simulate
timeout 600 vvp -n "$out/rcc_fourstate.vvp" > "$out/sim.log" 2>&1
sim_status=$?
grep '^fourstate:' "$out/sim.log" | head -60
assertions=$(grep -c '^ERROR' "$out/sim.log")
end=$(date +%s)
echo "fourstate: run time $((end - start)) s, log in $out/sim.log"

if [ "$sim_status" -ne 0 ] || ! grep -q '^fourstate: result ' "$out/sim.log"; then
  tail -20 "$out/sim.log"
  echo "fourstate: simulation did not reach its end"
  exit 2
fi
if [ "$assertions" -gt 0 ]; then
  grep '^ERROR' "$out/sim.log" | head -10
  echo "fourstate: $assertions assertion failures in the RTL"
  exit 2
fi
if grep -q '^fourstate: result fail, no edge checked' "$out/sim.log"; then
  exit 2
fi

if grep -q '^fourstate: result pass' "$out/sim.log"; then
  status=0
else
  status=1
fi

# self-test: the case must fail on exactly the outputs it lists
if [ "$expect_unknown" -eq 1 ]; then
  expected=$(sort -u "$case_dir/expected_unknown" 2>/dev/null | grep -v '^$')
  reported=$(sed -n 's/^fourstate: \([a-z_]*\) unknown at .*/\1/p' "$out/sim.log" | sort -u)
  if [ -z "$expected" ]; then
    echo "fourstate: $case_dir/expected_unknown is missing or empty"
    exit 2
  fi
  if [ "$status" -eq 1 ] && [ "$expected" = "$reported" ]; then
    echo "fourstate: self-test pass, unknown reported on" $reported
    exit 0
  fi
  echo "fourstate: self-test fail, expected unknown on" $expected "and got" ${reported:-none}
  exit 1
fi

exit "$status"
