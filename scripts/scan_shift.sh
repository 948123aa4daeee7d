#!/usr/bin/env bash
# Usage: scripts/scan_shift.sh [DATABASE]   (NETLIST=file simulates that netlist against the database's chains)
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "scan-shift: FAIL, $*"
  exit 1
}

export SCAN_DB=${1:-${DB:-build/gossamer_lbt/final.odb}}
export SCAN_OUT=${SCAN_OUT:-build/checks/scan_shift}
threads=${THREADS:-4}
[ -f "$SCAN_DB" ] || fail "no database $SCAN_DB"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
mkdir -p "$SCAN_OUT"
rm -f "$SCAN_OUT"/chains.txt "$SCAN_OUT"/netlist.v "$SCAN_OUT"/run.log

# NETLIST AND CHAINS
# Each chain is followed from scan_in through buffers and inverters to the SI pin it
# reaches, then on from that flop's QN, until a scan_out port is reached.
openroad -no_init -exit -threads "$threads" /dev/stdin >"$SCAN_OUT/openroad.log" 2>&1 <<'TCL'
source flow/settings.tcl
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set out $::env(SCAN_OUT)

write_verilog $out/netlist.v

set libraries [open $out/libraries.txt w]
puts $libraries [join [cell_libraries SS] "\n"]
close $libraries

# Cells without signal pins (taps, fill, decap) get empty models.
set physical [open $out/physical.v w]
puts $physical "// written by scripts/scan_shift.sh"
set masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $masters || [$master isBlock]} continue
    set signals [lmap term [$master getMTerms] { expr {[$term getSigType] in {POWER GROUND} ? [continue] : 1} }]
    if {[llength $signals] == 0} {
        lappend masters [$master getName]
        puts $physical "module [$master getName] ();\nendmodule"
    }
}
close $physical

proc chain_loads {net} {
    set found {}
    set pending [list [list $net 0]]
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net parity
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName] $parity] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst $parity]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [list [$output getNet] [expr {$parity ^ [string match INV* $master]}]]
                    }
                }
            }
        }
    }
    return $found
}

set chains [open $out/chains.txt w]
puts $chains "# written by scripts/scan_shift.sh from $::env(SCAN_DB): chain, flops, inverts"
set ports [lsort -dictionary [lmap bterm [$block getBTerms] { expr {[string match scan_in* [$bterm getName]] ? [$bterm getName] : [continue]} }]]
if {[llength $ports] == 0} { error "the design has no scan_in port" }
foreach port $ports {
    regexp {\[(\d+)\]} $port -> chain
    set net [[$block findBTerm $port] getNet]
    if {$net eq "NULL"} { error "$port is not connected" }
    set length 0
    set parity 0
    set visited {}
    while 1 {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} {
            error "chain $chain reaches [llength $loads] scan loads from net [$net getName] after $length flops"
        }
        lassign [lindex $loads 0] kind target step
        set parity [expr {$parity ^ $step}]
        if {$kind eq "port"} {
            if {$target ne "scan_out\[$chain\]"} { error "chain $chain ends at $target" }
            break
        }
        if {[dict exists $visited [$target getName]]} { error "chain $chain loops at [$target getName]" }
        dict set visited [$target getName] 1
        incr length
        set parity [expr {$parity ^ 1}]
        set net [[$target findITerm QN] getNet]
        if {$net eq "NULL"} { error "chain $chain stops at [$target getName], whose QN is open" }
    }
    puts $chains "$chain $length $parity"
}
close $chains
TCL
status=$?
if [ $status -ne 0 ] || [ ! -s "$SCAN_OUT/chains.txt" ]; then
  grep -E '^(Error|\[ERROR)' "$SCAN_OUT/openroad.log" | tail -n 5
  fail "chains not traced in $SCAN_DB"
fi
netlist=${NETLIST:-$SCAN_OUT/netlist.v}
[ -f "$netlist" ] || fail "no netlist $netlist"

# CELL MODELS
# Liberty gives the logic of every cell but the clock gate, whose model is written here.
read_libraries=$(sed 's/^/read_liberty -ignore_miss_func /; s/$/;/' "$SCAN_OUT/libraries.txt")
yosys -q -p "$read_libraries write_verilog -noattr $SCAN_OUT/liberty_cells.v" >"$SCAN_OUT/yosys.log" 2>&1 ||
  fail "cell models not written, see $SCAN_OUT/yosys.log"
{
  echo "// written by scripts/scan_shift.sh"
  cat "$SCAN_OUT/liberty_cells.v"
  for gate in $(grep -oE '^\s*ICG\w+_ASAP7_75t_\w+' "$netlist" | sort -u); do
    cat <<VERILOG
module $gate (input CLK, input ENA, input SE, output GCLK);
  reg enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
VERILOG
  done
} >"$SCAN_OUT/cells.v"

# SIMULATION
macros="macros/fakeram7_64x256.sv macros/fakeregfile_64x64.sv $FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v"
verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module scan_shift_tb -Mdir "$SCAN_OUT/obj" \
  tb/scan_shift_tb.sv "$netlist" "$SCAN_OUT/cells.v" "$SCAN_OUT/physical.v" $macros \
  >"$SCAN_OUT/verilator.log" 2>&1 || {
  grep -E '%Error' "$SCAN_OUT/verilator.log" | head -n 5
  fail "testbench not built, see $SCAN_OUT/verilator.log"
}
"$SCAN_OUT/obj/Vscan_shift_tb" "+chains=$SCAN_OUT/chains.txt" >"$SCAN_OUT/run.log" 2>&1
status=$?
grep -E '^(chain|scan-shift)' "$SCAN_OUT/run.log"
grep -q '^scan-shift: PASS' "$SCAN_OUT/run.log" && [ $status -eq 0 ] || {
  grep -q '^scan-shift: FAIL' "$SCAN_OUT/run.log" || fail "simulation stopped without a verdict (exit $status)"
  exit 1
}
