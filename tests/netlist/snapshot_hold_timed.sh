#!/usr/bin/env bash
set -euo pipefail

# A core reset stepped across the snapshot load edge on a routed netlist, with
# the layout's delays at the slow corner (snapshot_hold_timed_tb.sv).
# Usage: tests/netlist/snapshot_hold_timed.sh NETLIST SPEF [PLUSARGS...]

cd "$(dirname "$0")/../.."

fail() {
  echo "SNAPSHOT HOLD TIMED FAIL: $*"
  exit 1
}

[[ $# -ge 2 ]] || { echo "usage: tests/netlist/snapshot_hold_timed.sh NETLIST SPEF [PLUSARGS...]" >&2; exit 2; }
netlist=$(realpath -e "$1" 2>/dev/null) || fail "no netlist $1"
spef=$(realpath -e "$2" 2>/dev/null) || fail "no parasitics $2"
shift 2
[[ -n "${STD_LIB_SLOW:-}" && -n "${SRAM_LIBS_SLOW:-}" ]] || fail "STD_LIB_SLOW and SRAM_LIBS_SLOW are not set"
work=${NETSIM_DIR:-build/netsim/snapshot_hold_timed}
mkdir -p "$work"
rm -f "$work/files.f" "$work/sim.log" "$work/slow.sdf" "$work/sdf.log"
start=$SECONDS

# DELAYS
NETLIST=$netlist SPEF=$spef SDF=$work/slow.sdf TOP=hoarfrost_me LIBS="$STD_LIB_SLOW $SRAM_LIBS_SLOW" \
  sta -no_init -exit flow/sdf.tcl > "$work/sdf.log" 2>&1 || fail "no SDF, log $work/sdf.log"
[[ -s "$work/slow.sdf" ]] || fail "empty SDF, log $work/sdf.log"

# BAD INPUT
# GATE_CLOCK_LATE_NS delays the clock of the holding registers' clock gate by
# that much, as a layout would whose gate took its clock after the flag's.
if [[ -n "${GATE_CLOCK_LATE_NS:-}" ]]; then
  python3 - "$work/slow.sdf" "$GATE_CLOCK_LATE_NS" <<'PY' || fail "no clock of the snapshot gate in the SDF"
import re, sys
path, late = sys.argv[1], float(sys.argv[2])
text = open(path).read()
pattern = re.compile(r'(\(INTERCONNECT \S+ u_ring\\\.u_snapshot_gate\\\.u_cell/CLK )(.*)\)')
def later(match):
    values = re.sub(r'[-0-9.]+', lambda number: f"{float(number.group(0)) + late:.4f}", match.group(2))
    return match.group(1) + values + ')'
text, count = pattern.subn(later, text)
if count != 1:
    sys.exit(1)
open(path, 'w').write(text)
print(f"bad input: the snapshot gate's clock {late} ns later")
PY
fi

models=$(tests/netlist/models.sh) || fail "kit models missing"
{
  echo "$models"
  echo "$netlist"
  echo "$PWD/tests/netlist/snapshot_hold_timed_tb.sv"
} > "$work/files.f"

# SIMULATION
status=0
tools/timedsim.sh "$work/files.f" snapshot_hold_timed_tb "snapshot_hold_timed_tb.dut=$work/slow.sdf" "$@" > "$work/sim.log" 2>&1 || status=$?
grep -vE 'warning|^\s*Time:' "$work/sim.log" | tail -60
if [[ $status -ne 0 ]] || ! grep -qx 'SNAPSHOT HOLD TIMED PASS' "$work/sim.log"; then
  fail "simulation exit $status, log $work/sim.log"
fi
echo "timed snapshot hold check of $netlist passed in $((SECONDS - start)) s"
