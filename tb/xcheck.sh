#!/bin/sh
# ---------------------------------------------------------------------------
# xcheck.sh    Four-state Icarus run of ot_xcheck_tb
# ---------------------------------------------------------------------------
# usage: tb/xcheck.sh [rtl directory], from the project root
set -u

rtl=${1:-rtl}
out=build/xcheck
mkdir -p "$out"

packages=$(ls "$rtl"/*_pkg.sv 2>/dev/null)
sources=$(ls "$rtl"/*.sv | grep -v '_pkg\.sv$')

if ! iverilog -g2012 -gsupported-assertions -o "$out/ot_xcheck.vvp" -s ot_xcheck_tb \
    $packages $sources tb/models/*.sv tb/ot_xcheck_tb.sv > "$out/compile.log" 2>&1; then
  grep -v 'sorry: constant selects' "$out/compile.log"
  echo "XCHECK FAIL: compile"
  exit 1
fi

vvp -n "$out/ot_xcheck.vvp" > "$out/run.log" 2>&1
status=$?
cat "$out/run.log"

if [ $status -ne 0 ] || ! tail -n 3 "$out/run.log" | grep -q '^XCHECK PASS$'; then
  exit 1
fi
