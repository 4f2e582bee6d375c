#!/bin/bash
set -u
cd "$(dirname "$0")/.."

level=${1:-pcache_bank}
case_tcl=${2:-}
threads=${THREADS:-2}
build=build/checks/scan_shift
bank_odb=${SCAN_BANK_ODB:-build/pcache_bank/final.odb}
bank_chains=build/pcache_bank/8_stitch.chains
only=${SCAN_ONLY:-}
fail() {
  echo "scan_shift: $*"
  exit 1
}

for tool in openroad iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done

# older releases leave the delayed signals of the kit's timing checks undriven
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p')
[ "${version:-0}" -ge 13 ] || fail "Icarus Verilog 13 or later is needed, found '${version:-none}'"

case $level in
  pcache_bank)
    odb=${SCAN_ODB:-$bank_odb}
    chains=$bank_chains
    ;;
  pcache)
    odb=${SCAN_ODB:-build/pcache/final.odb}
    chains=build/pcache/8_stitch.chains
    ;;
  *)
    fail "no level $level (pcache_bank or pcache)"
    ;;
esac
for file in "$odb" "$chains" $([ "$level" = pcache ] && echo "$bank_odb $bank_chains"); do
  [ -f "$file" ] || fail "$file is missing"
done
if [ -n "$case_tcl" ]; then
  [ -f "$case_tcl" ] || fail "no case $case_tcl"
  work=$build/${level}_$(basename "$case_tcl" .tcl)
else
  work=$build/$level
fi
rm -rf "$work"
mkdir -p "$work"

# expected chains: length from the flow's chain order, and the clock by the
# specification's numbering, in which the last chain of each level's group is
# the register ring's
per_level=${SCAN_CHAINS_PER_LEVEL:-9}
count_chains() {
  awk -v file="$1" 'NF != 2 || $1 !~ /^[0-9]+$/ { print "unparsed line " NR " of " file > "/dev/stderr"; exit 1 }
    { length_of[$1]++ } END { for (chain in length_of) print chain, length_of[chain] }' "$1"
}
count_chains "$chains" > "$work/level_chains.txt" || fail "cannot read $chains"
if [ "$level" = pcache ]; then
  # bank chains pass through the top unchanged, so scan port k of the top carries
  # chain k % per_level of bank k / per_level
  count_chains "$bank_chains" > "$work/bank_chains.txt" || fail "cannot read $bank_chains"
  first=$(sort -n "$work/level_chains.txt" | head -1 | cut -d' ' -f1)
  [ $((first % per_level)) -eq 0 ] || fail "the top's chains start at $first, not after whole banks"
  for ((bank = 0; bank < first / per_level; bank++)); do
    awk -v base=$((bank * per_level)) '{ print $1 + base, $2 }' "$work/bank_chains.txt"
  done >> "$work/level_chains.txt"
fi
sort -n "$work/level_chains.txt" | awk -v per_level="$per_level" '{ print $1, $2, ($1 % per_level == per_level - 1) }' \
  > "$work/chains.txt"
width=$(wc -l < "$work/chains.txt")
[ "$width" -gt 0 ] || fail "no chains in $chains"
awk '$1 != NR - 1 { gap = 1 } END { exit gap }' "$work/chains.txt" \
  || fail "chains are not numbered 0 to $((width - 1)) (see $work/chains.txt)"

# a bad case may name the chains that it breaks, and only those are shifted
if [ -n "$only" ]; then
  for chain in $only; do
    [[ $chain =~ ^[0-9]+$ ]] && [ "$chain" -lt "$width" ] || fail "no chain '$chain' among 0 to $((width - 1))"
  done
  awk -v only=" $only " 'index(only, " " $1 " ")' "$work/chains.txt" > "$work/selected.txt"
else
  cp "$work/chains.txt" "$work/selected.txt"
fi
selected=$(wc -l < "$work/selected.txt")

# the testbench reads every flop of the shifted chains by name near the end of each pass, so that
# a chain of the right length with its flops out of the stitch stage's order still fails
flop_order() {
  awk -v scope="$2" -v base="$3" '{
    name = $2
    gsub(/\\/, "", name)
    print $1 + base, stage[$1]++, (scope == "" ? "" : "\\" scope " .") "\\" name " "
  }' "$1"
}
{
  flop_order "$chains" "" 0
  if [ "$level" = pcache ]; then
    for ((bank = 0; bank < first / per_level; bank++)); do
      flop_order "$bank_chains" "g_bank[$bank].u_bank" $((bank * per_level))
    done
  fi
} | awk 'NR == FNR { keep[$1] = 1; next } ($1 in keep)' "$work/selected.txt" - > "$work/flops.txt"
flops=$(wc -l < "$work/flops.txt")
[ "$flops" -gt 0 ] || fail "no flops in the chains under test"
cut -d' ' -f1,2 "$work/flops.txt" > "$work/probes.txt"
awk '{ path = $0; sub(/^[0-9]+ [0-9]+ /, "", path); printf "    probe_value[%d] = dut.%s.QN;\n", NR - 1, path }' \
  "$work/flops.txt" > "$work/scan_probes.svh"

# netlists, written from the databases at run time
write_netlist() {
  SCAN_ODB=$1 SCAN_NETLIST=$2 SCAN_CASE=${3:-} SCAN_CHAINS_FILE=$4 \
    openroad -threads "$threads" -no_init -no_splash -exit scripts/scan_netlist.tcl > "$2.log" 2>&1 \
    || { tail -5 "$2.log"; fail "no netlist from $1 (see $2.log)"; }
}
write_netlist "$odb" "$work/$level.v" "$case_tcl" "$chains"
netlists=("$work/$level.v")
if [ "$level" = pcache ]; then
  write_netlist "$bank_odb" "$work/pcache_bank.v" "" "$bank_chains"
  # with only the top's own chains under test, the banks are left empty to save time
  if awk -v first="$first" '$1 < first { bank = 1 } END { exit bank }' "$work/selected.txt"; then
    awk '/^module /, /;$/ { print; next } /^ *(input|output|inout) / { print } END { print "endmodule" }' \
      "$work/pcache_bank.v" > "$work/pcache_bank_empty.v"
    grep -q '^module pcache_bank ' "$work/pcache_bank_empty.v" || fail "no pcache_bank ports in $work/pcache_bank.v"
    netlists+=("$work/pcache_bank_empty.v")
  else
    netlists+=("$work/pcache_bank.v")
  fi
fi

scripts/kit_models.sh "$work/kit" || fail "kit models could not be prepared"

iverilog -g2012 -s scan_shift_tb -DSCAN_TOP="$level" -DSCAN_WIDTH="$width" -DSCAN_FLOPS="$flops" -I"$work" \
  -o "$work/scan_shift.vvp" \
  tests/scan_shift_tb.sv "${netlists[@]}" "$work/kit/fakeram_256x64.v" "$work/kit/asap7_cells.v" \
  > "$work/compile.log" 2>&1 \
  || { grep -v 'sorry:' "$work/compile.log" | head -20; fail "compilation failed (see $work/compile.log)"; }
if grep -i 'warning' "$work/compile.log" | grep -v 'sorry:' | grep -q .; then
  grep -i 'warning' "$work/compile.log" | head -5
  fail "compilation warnings (see $work/compile.log)"
fi

start=$SECONDS
timeout 3600 vvp -n "$work/scan_shift.vvp" +chains="$work/selected.txt" +probes="$work/probes.txt" \
  > "$work/simulation.log" 2>&1
status=$?
[ $status -eq 0 ] || { tail -5 "$work/simulation.log"; fail "simulation exited with $status (see $work/simulation.log)"; }

simulated=$(sed -n 's/^scan_shift_chains \([0-9][0-9]*\)$/\1/p' "$work/simulation.log")
failures=$(sed -n 's/^scan_shift_failures \([0-9][0-9]*\)$/\1/p' "$work/simulation.log")
[ -n "$simulated" ] && [ -n "$failures" ] || { tail -5 "$work/simulation.log"; fail "no result (see $work/simulation.log)"; }
[ "$simulated" -eq "$selected" ] || fail "$simulated of $selected chains simulated"

grep -v -e '^scan_shift_' -e 'finish called' -e 'in fakeram_256x64$' "$work/simulation.log"
echo "$level: $selected of $width chains ($flops flops) from $odb, simulated in $((SECONDS - start)) s"
echo "scan_shift_failures $failures"
[ "$failures" -eq 0 ]
