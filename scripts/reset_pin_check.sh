#!/usr/bin/env bash
# usage: scripts/reset_pin_check.sh NETLIST LIBERTY_LIST SDC LOG_FOLDER
# The path from fab_rst_n into the AHB-Lite slave's hold flop must be timed on
# fab_clk with the bus's input budget, for setup and for hold, and must not be
# covered by a path delay exception.
set -uo pipefail

if [ $# -ne 4 ]; then
  echo "usage: $0 NETLIST LIBERTY_LIST SDC LOG_FOLDER"
  exit 2
fi
netlist=$(realpath -m "$1")
libraries=$(realpath -m "$2")
sdc=$(realpath -m "$3")
out=$(realpath -m "$4")
cpus=${CHECKS_CPUS:-12-14}

fail() {
  echo "FAIL reset-pin: $*"
  exit 1
}

for file in "$netlist" "$libraries" "$sdc"; do
  [ -f "$file" ] || fail "$file is missing"
done
command -v sta > /dev/null || fail "sta is not installed"
mkdir -p "$out" || fail "cannot make $out"

cat > "$out/reset_pin.tcl" <<TCL
foreach library {$(cat "$libraries")} {
  read_liberty \$library
}
read_verilog $netlist
link_design rps_top
source $sdc
set held [get_pins -quiet {u_ahb_slave/held\$*/D}]
if {[llength \$held] != 1} {
  puts "HELD PINS [llength \$held]"
  exit 1
}
puts "=== setup"
report_checks -from [get_ports fab_rst_n] -to \$held -path_delay max -digits 1
puts "=== hold"
report_checks -from [get_ports fab_rst_n] -to \$held -path_delay min -digits 1
puts "=== end"
TCL

timeout 600 taskset -c "$cpus" sta -no_init -exit "$out/reset_pin.tcl" > "$out/reset_pin.log" 2>&1
status=$?
[ $status -eq 0 ] || fail "sta ended with status $status, see $out/reset_pin.log"
grep -q '^=== end$' "$out/reset_pin.log" || fail "the report is incomplete, see $out/reset_pin.log"

# each report: one path in group fab_clk, from the port's input delay at the
# AHB-Lite budget (1000 ps late, 0 early), with the slack met
failed=0
for kind in setup hold; do
  report=$(sed -n "/^=== $kind\$/,/^=== /p" "$out/reset_pin.log")
  if [ $kind = setup ]; then delay=1000.0; else delay=0.0; fi
  group=$(grep -c '^Path Group: fab_clk$' <<< "$report")
  external=$(grep -cE "^ *[0-9.]+ +$delay [v^] input external delay$" <<< "$report")
  slack=$(grep -oE '^ *-?[0-9.]+ +slack \((MET|VIOLATED)\)' <<< "$report" | head -1)
  if [ "$group" != 1 ]; then
    echo "FAIL reset-pin $kind: the path from fab_rst_n to the hold flop is not timed in group fab_clk"
    failed=1
  elif [ "$external" != 1 ]; then
    echo "FAIL reset-pin $kind: the path does not start from an input delay of $delay ps"
    failed=1
  elif [[ $slack != *"(MET)" ]]; then
    echo "FAIL reset-pin $kind: ${slack:-no slack found}"
    failed=1
  else
    echo "PASS reset-pin $kind: fab_clk, input delay $delay ps,$(sed 's/ \+/ /g' <<< "$slack")"
  fi
done
[ $failed -eq 0 ] || exit 1
echo "PASS reset-pin"
