#!/bin/sh
# ---------------------------------------------------------------------------
# mutate.sh    Changed copy of one RTL file for a proof
# ---------------------------------------------------------------------------
# usage: formal/mutate.sh RTL OUT LINE OLD NEW [MODULE]
set -eu

rtl=$1
out=$2
line=$3
old=$4
new=$5
module=${6:-}

mkdir -p "$(dirname "$out")"

# The line must hold the old text exactly once, so that a later edit of the
# RTL stops the proof instead of quietly changing what it proves.
found=$(sed -n "${line}p" "$rtl" | grep -F -c -- "$old" || true)
if [ "$found" -ne 1 ]; then
  echo "mutate: line $line of $rtl does not hold '$old'"
  exit 1
fi

OLD="$old" NEW="$new" LINE="$line" MODULE="$module" awk '
  NR == ENVIRON["LINE"] {
    at = index($0, ENVIRON["OLD"])
    $0 = substr($0, 1, at - 1) ENVIRON["NEW"] substr($0, at + length(ENVIRON["OLD"]))
  }
  ENVIRON["MODULE"] != "" && $0 ~ "^module " ENVIRON["MODULE"] "([ (#]|$)" {
    sub("^module " ENVIRON["MODULE"], "module " ENVIRON["MODULE"] "_mutant")
  }
  { print }
' "$rtl" > "$out"

if cmp -s "$rtl" "$out"; then
  echo "mutate: $out equals $rtl"
  exit 1
fi
