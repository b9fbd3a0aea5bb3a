#!/usr/bin/env bash
# ============================================================================
# bench.sh : build and run one network testbench scenario
# ============================================================================
# usage: bench.sh SCENARIO [-Ddefine...] [plusargs...]
set -uo pipefail

scenario="$1"
shift
defines=()
plusargs=()
for argument in "$@"; do
  case "$argument" in
    -D*) defines+=("$argument") ;;
    *)   plusargs+=("$argument") ;;
  esac
done
[ "${PLANT:-0}" = 1 ] && plusargs+=("+plant")
name="net_${scenario}"
here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
build="$root/build/tests/$name"
mkdir -p "$build"

fail() {
  echo "$1"
  echo "FAIL $name"
  exit 1
}

for tool in iverilog vvp; do
  command -v "$tool" >/dev/null || fail "missing tool: $tool"
done

sources=("$root/rtl/common/blm_pkg.sv" "$root"/rtl/tmr/*.sv)
while read -r line; do
  [ -n "$line" ] && sources+=("$root/$line")
done < "$root/rtl/net/sources.f"
sources+=("$root/sim/ecp5/IDDRX1F.v" "$root/sim/ecp5/ODDRX1F.v" "$here/net_phy_model.sv" "$here/net_tb.sv")

iverilog -g2012 "${defines[@]}" -I "$here" -s net_tb -o "$build/net_tb.vvp" "${sources[@]}" > "$build/compile.log" 2>&1 \
  || { cat "$build/compile.log"; fail "compile failed"; }

timeout 110 vvp -n "$build/net_tb.vvp" "+test=$scenario" "${plusargs[@]}" > "$build/run.log" 2>&1
status=$?
grep -E "ERROR|^FAIL" "$build/run.log" | head -40
[ "$status" -eq 0 ] || fail "simulation exit status $status"
grep -E "^(PASS|FAIL) " "$build/run.log" | tail -n 1 | grep -qx "PASS $name" || fail "no pass line"
echo "PASS $name"
