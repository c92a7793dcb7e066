#!/bin/sh
# usage: scripts/check_withdrawn_shape.sh PATH...
set -u

shape=fakeram7_256x256

if [ $# -eq 0 ]; then
  echo "FAIL: no path to check"
  exit 1
fi
for path in "$@"; do
  if [ ! -e "$path" ]; then
    echo "FAIL: $path does not exist"
    exit 1
  fi
done

files=$(find "$@" -type f \( -name '*.v' -o -name '*.lef' -o -name '*.list' \) | sort)
if [ -z "$files" ]; then
  echo "FAIL: no netlist, LEF or LEF list under $*"
  exit 1
fi

hits=$(echo "$files" | xargs grep -lw "$shape")
if [ -n "$hits" ]; then
  echo "FAIL: withdrawn shape $shape named in"
  echo "$hits" | sed 's/^/  /'
  exit 1
fi

echo "PASS: $(echo "$files" | wc -l) files, none names $shape"
