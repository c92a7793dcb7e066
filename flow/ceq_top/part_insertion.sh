#!/bin/sh
# usage: flow/ceq_top/part_insertion.sh SUMMARY.rpt
# Prints the partition's clock insertion delay at the slow and the fast corner (ps): the midpoint of the earliest
# and the latest arrival at its port registers, from the core_clk arrival table of its summary report. Prints
# "unparsed" when either corner's line is missing, which the top's clock balance then refuses as a number.
awk '
  /^core_clk arrival at/ { table = 1; next }
  table && $1 == "slow" && NF == 9 { slow = sprintf("%.1f", ($7 + $8) / 2) }
  table && $1 == "fast" && NF == 9 { fast = sprintf("%.1f", ($7 + $8) / 2) }
  END {
    if (slow == "" || fast == "") { print "unparsed"; exit 1 }
    print slow, fast
  }
' "$1"
