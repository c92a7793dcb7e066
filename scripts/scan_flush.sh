#!/bin/bash
# usage: scripts/scan_flush.sh OUT_DIR DESIGN [--block MODULE]... --report CHAIN_REPORT[:COPIES]... NETLIST...
set -u
cd "$(dirname "$0")/.."

fail() {
  echo "CHECK scan_flush_$design $1 max 0 FAIL ($2)"
  exit 1
}

out=$1
design=$2
shift 2
blocks=()
reports=()
while [ $# -gt 1 ]; do
  case $1 in
    --block) blocks+=("$2") ;;
    --report) reports+=("$2") ;;
    *) break ;;
  esac
  shift 2
done
netlists=("$@")

mkdir -p "$out"
rm -rf "$out/obj" "$out"/*.log "$out/cells.v" "$out/physical.v" "$out/blocks.vlt"

for tool in verilator yosys make timeout awk; do
  command -v $tool >/dev/null || fail missing "no $tool"
done
[ ${#reports[@]} -gt 0 ] || fail missing "no chain report given"
[ ${#netlists[@]} -gt 0 ] || fail missing "no netlist given"
for file in "${netlists[@]}"; do
  [ -s "$file" ] || fail missing "no netlist $file"
done

# Chain lengths: each report's chain i, times its copies. A partition's report gives "chain N length L", the top's
# gives "chain N" and then a line for each clock's segment ("core_clk segment, K flops, then u_part0").
declare -a lengths=(0 0 0 0 0 0 0 0)
for entry in "${reports[@]}"; do
  report=${entry%%:*}
  copies=1
  [ "$report" != "$entry" ] && copies=${entry#*:}
  [ -s "$report" ] || fail missing "no chain report $report"
  found=0
  while read -r chain length; do
    lengths[$chain]=$((lengths[$chain] + copies * length))
    found=$((found + 1))
  done < <(awk '
    function close_chain() {
      if (chain != "") print chain, sum
      chain = ""
    }
    $1 == "chain" && $2 ~ /^[0-7]$/ && NF == 4 && $3 == "length" && $4 ~ /^[0-9]+$/ { close_chain(); print $2, $4; next }
    $1 == "chain" && $2 ~ /^[0-7]$/ && NF == 2 { close_chain(); chain = $2; sum = 0; next }
    chain != "" && $2 == "segment," && $3 ~ /^[0-9]+$/ && $4 == "flops," { sum += $3 }
    END { close_chain() }' "$report")
  [ $found -eq 8 ] || fail unparsed "$report gives $found of 8 chain lengths"
done
chained=0
for chain in 0 1 2 3 4 5 6 7; do
  chained=$((chained + lengths[$chain]))
  [ "${lengths[$chain]}" -gt 0 ] || fail unparsed "chain $chain has no flops"
done

# scan flops of the design and of the modules it instantiates
flops=$(awk -v top="$design" '
  /^module / { module = $2; sub(/\(.*/, "", module); defined[module] = 1 }
  /^[ \t]*SDFH[A-Za-z0-9_]*[ \t]/ { count[module]++ }
  /^[ \t]*[A-Za-z_][A-Za-z0-9_]*[ \t]+[\\A-Za-z_]/ { instances[module, $1]++ }
  END {
    if (!(top in defined)) { print "none"; exit }
    total = count[top]
    for (module in defined)
      if (module != top) total += instances[top, module] * count[module]
    print total
  }' "${netlists[@]}")
[ "$flops" != none ] || fail missing "no module $design in ${netlists[*]}"
echo "chain lengths ${lengths[*]}, $chained flops in chains, $flops scan flops in the netlist"

# cell models from the kit's Liberty (typical corner: only the functions are used), clock gate and RAMs of our own
libraries=$FLOW_HOME/platforms/asap7/lib/NLDM
commands=""
for flavour in LVT RVT SLVT; do
  for library in "$libraries"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${flavour}_TT_nldm_2*.lib.gz \
      "$libraries"/asap7sc7p5t_SEQ_${flavour}_TT_nldm_220123.lib; do
    [ -s "$library" ] || fail missing "no Liberty $library"
    commands="$commands read_liberty -ignore_miss_func -overwrite $library;"
  done
done
yosys -q -l "$out/cells.log" -p "$commands write_verilog -noattr $out/cells.v" >/dev/null 2>&1 \
  || fail crashed "cell models, see $out/cells.log"

# taps, fillers and decaps have no function and no signal pin
awk '$1 ~ /^(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*_ASAP7_75t_(SL|L|R)$/ { print $1 }' "${netlists[@]}" | sort -u \
  | sed 's/.*/module &; endmodule/' >"$out/physical.v"

defines="-DDESIGN=$design"
if awk -v top="$design" '/^module / { name = $2; sub(/\(.*/, "", name); inside = (name == top) }
    inside && /cfg_clk/ { found = 1 } /^endmodule/ { inside = 0 } END { exit !found }' "${netlists[@]}"; then
  defines="$defines -DWITH_CFG_CLOCK"
fi

# A block is verilated once and its model shared by every instance. The top flattened with its four partitions
# kept Verilator's front end busy for over half an hour.
options=()
if [ ${#blocks[@]} -gt 0 ]; then
  echo '`verilator_config' >"$out/blocks.vlt"
  for block in "${blocks[@]}"; do
    grep -q "^module $block " "${netlists[@]}" || fail missing "no module $block in ${netlists[*]}"
    echo "hier_block -module \"$block\"" >>"$out/blocks.vlt"
  done
  options=(--hierarchical "$out/blocks.vlt")
fi

# Verilate and compile in two steps, without C++ optimization. Verilator's own parallel make verilates a block once
# for each of its two outputs, at the same time and into the same folder. The Liberty models keep every flop's D
# input live, so the whole netlist is compiled, and the shift itself takes seconds either way.
if ! timeout 3600 verilator --cc --exe --main --timing -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING "${options[@]}" \
    --top-module scan_flush_tb $defines --Mdir "$out/obj" -o flush \
    "$out/cells.v" "$out/physical.v" scripts/models/ICGx1_ASAP7_75t_R.v tb/models/*.v "${netlists[@]}" scripts/scan_flush_tb.sv \
    >"$out/build.log" 2>&1; then
  grep -m 5 -i error "$out/build.log"
  fail crashed "Verilator run, see $out/build.log"
fi
if ! timeout 1800 make -j 4 -C "$out/obj" -f Vscan_flush_tb.mk OPT_FAST=-O0 OPT_SLOW=-O0 >>"$out/build.log" 2>&1; then
  grep -m 5 -i error "$out/build.log"
  fail crashed "C++ build, see $out/build.log"
fi

# shift
arguments="+name=$design"
for chain in 0 1 2 3 4 5 6 7; do
  arguments="$arguments +length$chain=${lengths[$chain]}"
done
timeout 1800 "$out/obj/flush" $arguments >"$out/flush.log" 2>&1
status=$?
if [ $status -ne 0 ] || ! grep -q '^SCAN FLUSH DONE' "$out/flush.log"; then
  tail -5 "$out/flush.log"
  fail crashed "simulation exit $status, see $out/flush.log"
fi
grep '^chain ' "$out/flush.log"

result=0
status=FAIL
[ "$chained" -eq "$flops" ] && status=PASS
echo "CHECK scan_flops_outside_chains_$design $((flops - chained)) max 0 $status"
[ $status = PASS ] || result=1
scripts/verdict.sh "$out/flush.log" $(for chain in 0 1 2 3 4 5 6 7; do echo scan_flush_${design}_chain$chain; done) || result=1
exit $result
