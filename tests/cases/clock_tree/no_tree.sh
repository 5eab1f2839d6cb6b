#!/usr/bin/env bash
# usage: no_tree.sh DEF LOG, with DEF a layout whose clocks have no tree yet
set -u
check=$(dirname "$0")/../../../checks/clock_tree.tcl

# a layout without trees must fail on core_clk's insertion and on its leaves;
# the placement estimate alone can push a built tree over the insertion
# limit, so the leaves are what tell the two apart
if DEF=$1 SPEF=placement openroad -no_init -exit "$check" > "$2" 2>&1; then
  echo "FAIL clock_tree test: the check passed $1, which has no clock tree"
  exit 1
fi
for expected in '^FAIL domain core_clk insertion_max' '^FAIL leaf .* above' '^leaves '; do
  if ! grep -m 1 "$expected" "$2"; then
    echo "FAIL clock_tree test: no line matching $expected in $2"
    exit 1
  fi
done
echo "clock_tree test: $1 without clock trees is refused"
