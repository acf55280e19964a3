#!/usr/bin/env bash
# Mersey-NSD hand-off Liberty model read back with OpenSTA and Yosys
# Usage: scripts/check_handoff_lib.sh model.lib netlist.v netlist_pg.v report_folder
set -u
cd "$(dirname "$0")/.."
liberty=$1
netlist=$2
pg_netlist=$3
reports=$4
name=$(basename "$liberty" .lib)
wrapper=$reports/${name}_top.v
mkdir -p "$reports"
rm -f "$wrapper"
status=0

# OpenSTA: ports against both netlists, arcs, and paths through a netlist holding the model
CHECK_LIB=$liberty CHECK_NETLIST=$netlist CHECK_PG_NETLIST=$pg_netlist CHECK_WRAPPER=$wrapper \
    ${STA:-sta} -no_init -no_splash -exit scripts/check_handoff_lib.tcl > "$reports/${name}_sta.log" 2>&1 || status=1
grep -q "^pass hand-off model" "$reports/${name}_sta.log" || status=1
grep -A 41 "^\(pass\|FAIL\) hand-off model" "$reports/${name}_sta.log" \
    || { echo "FAIL hand-off model $liberty: OpenSTA gave no verdict"; tail -n 5 "$reports/${name}_sta.log"; }

# Yosys: the model as a black box, under the same netlist when OpenSTA wrote it
script="read_liberty -lib $liberty"
if [ -f "$wrapper" ]; then
    script="$script; read_verilog $wrapper; hierarchy -check -top mersey_nsd_top"
fi
if yosys -q -l "$reports/${name}_yosys.log" -p "$script" > /dev/null 2>&1 \
    && ! grep -qi "^\(warning\|error\)" "$reports/${name}_yosys.log" && [ -f "$wrapper" ]; then
    echo "pass Yosys $liberty"
else
    echo "FAIL Yosys $liberty"
    grep -i "^\(warning\|error\)" "$reports/${name}_yosys.log" | head -n 10 | sed 's/^/     /'
    status=1
fi
exit $status
