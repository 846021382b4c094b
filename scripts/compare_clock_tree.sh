#!/usr/bin/env bash
# ECO clock tree against its base
set -u

base_log=${1:-}
eco_log=${2:-}
tolerance=${3:-2.0}

fail() {
  echo "compare_clock_tree: FAIL ($1)"
  exit 1
}

[ -f "$base_log" ] || fail "missing base log '$base_log'"
[ -f "$eco_log" ] || fail "missing ECO log '$eco_log'"

# Read skew and insertion of clk_walk's registers at one corner
figures() {
  grep -E "^clock_tree: $2: clk_walk register skew [0-9.]+ ps of at most [0-9.]+, insertion delay [0-9.]+ ps" "$1" |
    sed -E 's/.*register skew ([0-9.]+) ps.*insertion delay ([0-9.]+) ps.*/\1 \2/'
}

# Compare each corner
status=0
for corner in slow fast; do
  base=$(figures "$base_log" $corner)
  eco=$(figures "$eco_log" $corner)
  [ "$(echo "$base" | wc -w)" -eq 2 ] || fail "no single $corner line for clk_walk in $base_log"
  [ "$(echo "$eco" | wc -w)" -eq 2 ] || fail "no single $corner line for clk_walk in $eco_log"
  read -r base_skew base_insertion <<< "$base"
  read -r eco_skew eco_insertion <<< "$eco"
  for figure in skew insertion; do
    if [ $figure = skew ]; then old=$base_skew; new=$eco_skew; else old=$base_insertion; new=$eco_insertion; fi
    verdict=$(awk -v old="$old" -v new="$new" -v tolerance="$tolerance" \
      'BEGIN { delta = new - old; if (delta < 0) delta = -delta; print (delta <= tolerance) ? "PASS" : "FAIL" }')
    echo "compare_clock_tree: $verdict $corner clk_walk $figure $new ps against $old ps, at most $tolerance ps apart"
    [ "$verdict" = PASS ] || status=1
  done
done

if [ $status -ne 0 ]; then
  echo "compare_clock_tree: FAIL"
  exit 1
fi
echo "compare_clock_tree: PASS"
