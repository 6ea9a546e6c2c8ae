#!/usr/bin/env bash
# Equivalence of a netlist with the RTL
set -euo pipefail

if [ $# -lt 4 ]; then
    echo "usage: $0 NETLIST STAGES_DIR WORK_DIR SOURCES.." >&2
    exit 2
fi
netlist=$1
stages=$2
work=$3
shift 3
root=$(pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
stdcell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_lib=${SRAM_SLOW_LIB:?is not set, make derives it from design.json}
threads=${EQCHECK_THREADS:-4}
wall_seconds=${EQCHECK_WALL_SECONDS:-3600}

for input in "$netlist" "$stages/hints.lec" "$@"; do
    [ -f "$input" ] || { echo "eqcheck: FAIL, missing input $input" >&2; exit 1; }
done

# Lay out the inputs one folder below the real working folder, since the checker refuses links
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# Reference from the RTL, without the scan outputs that only the netlist drives
echo "eqcheck: writing the reference"
gatesyn ref --top edelweiss_mfd --lib "$stdcell_lib" --lib "$sram_lib" --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/reference.v" "$@"

# Let an x of the RTL take any value only where the reference has one, as synthesis may choose it
golden_x=free
if grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt" > "$work/in/unknowns.txt"; then
    golden_x=dont_care
    echo "eqcheck: note: the RTL leaves values open, so they may take any value in the netlist:"
    sed 's/^/    /' "$work/in/unknowns.txt"
fi

# Netlist copy without the scan outputs
python3 "$root/tools/eqcheck/strip_ports.py" "$netlist" "$work/in/netlist.v" --top edelweiss_mfd --port scan_out
cp -r "$stages" "$work/in/stages"

sed -e "s|@STDCELL_LIB@|$stdcell_lib|" -e "s|@SRAM_LIB@|$sram_lib|" \
    -e "s|@GOLDEN_X@|$golden_x|" -e "s|@THREADS@|$threads|" -e "s|@WALL_SECONDS@|$wall_seconds|" \
    "$root/tools/eqcheck/job.yaml" > "$work/job.yaml"

# Pass only on a proof; a difference, an undecided point or a time-out fails
echo "eqcheck: proving $netlist against the RTL"
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
if [ $status -ne 0 ]; then
    echo "eqcheck: FAIL, exit $status (1 not equivalent, 2 no answer, 3 to 5 refused or not run)" >&2
    exit 1
fi
echo "eqcheck: PASS, $netlist equals the RTL"
