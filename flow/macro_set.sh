#!/bin/sh
# usage: flow/macro_set.sh OUTPUT_DIR
set -eu

kit=$FLOW_HOME/platforms/asap7
out=$1
withdrawn=fakeram7_256x256

rm -rf "$out"
mkdir -p "$out/lef" "$out/lib"

# every memory shape of the kit but the withdrawn one
for view in "$kit"/lef/fake*.lef "$kit"/lib/NLDM/fake*.lib; do
  shape=$(basename "$view" | sed 's/\.[a-z]*$//')
  if [ "$shape" = "$withdrawn" ]; then
    continue
  fi
  case $view in
    *.lef) cp "$view" "$out/lef/" ;;
    *.lib) cp "$view" "$out/lib/" ;;
  esac
done

ls "$out/lef" | sed 's/\.lef$//' > "$out/shapes.txt"
echo "macro set: $(wc -l < "$out/shapes.txt") shapes in $out"
