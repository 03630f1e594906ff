#!/bin/sh
# Cell count, area and threshold flavors of a synthesized netlist, from its cell counts.
awk '
$3 ~ /_ASAP7_75t_/ {
  n = split($3, part, "_")
  flavor = part[n]
  cells += $1
  area += $2
  count[flavor] += $1
  if ($3 ~ /^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)/) registers += $1
  next
}
$1 ~ /^[0-9]+$/ && $2 ~ /^[0-9.]+$/ && $3 != "cells" && $3 !~ /^Chip/ { macros += $1; macro_area += $2 }
END {
  printf "standard cells   %8d\n", cells
  printf "cell area um2    %10.1f\n", area
  printf "sequential cells %8d\n", registers
  printf "macros           %8d (%.1f um2)\n", macros, macro_area
  split("R L SL", order, " ")
  for (i = 1; i <= 3; i++)
    printf "%-4s             %8d  %5.1f%%\n", order[i] "VT", count[order[i]], cells ? 100 * count[order[i]] / cells : 0
}' "$1"
