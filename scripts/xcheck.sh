#!/bin/bash
# Four-state check of the control outputs
set -euo pipefail

# The simulator command comes from the make include of the tools
: "${SIM_FOURSTATE:?SIM_FOURSTATE is not set: run this through make xcheck}"
: "${RTL_FILES:?RTL_FILES is not set}"
THREADS=${THREADS:-4}
netlist=${1:-}
out=${TB_DIR:-build/tb}/xcheck
mkdir -p "$out"

bench="tb/ahb_master.sv tb/distributor_model.sv tb/crossbar_model.sv tb/datapath_model.sv tb/ref_model.sv tb/tb_issue_engine.sv"
macros="models/fakeram_256x128.v models/fakeram7_64x256.v"

# Collect the sources of the design under test
if [ -z "$netlist" ]; then
    name=rtl
    design="models/ICGx2_ASAP7_75t_R.v $RTL_FILES"
    extra=""
else
    name=netlist
    [ -f "$netlist" ] || { echo "xcheck: no netlist at $netlist"; exit 1; }
    cells="$FLOW_HOME/platforms/asap7/verilog/stdcell"
    [ -d "$cells" ] || { echo "xcheck: no cell models in $cells"; exit 1; }

    # Derive the other threshold voltages from the RVT models, whose function is the same
    mkdir -p "$out/cells"
    design=""
    for file in "$cells"/asap7sc7p5t_*_RVT_*.v; do
        design="$design $file"
        for vt in L SL; do
            copy="$out/cells/$(basename "$file" .v)_$vt.v"
            sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$file" >"$copy"
            design="$design $copy"
        done
    done
    # Leave out the physical cells (taps, fill and decaps), which have no pins and no model
    grep -vE '^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* [^ ]+ \(\);$' "$netlist" >"$out/netlist.v"
    design="$design $out/netlist.v"
    extra="-nospecify"
fi

echo "xcheck: $name run of +test=xcheck from an unknown start"
printf '%s\n' $macros $design $bench >"$out/$name.f"
log="$out/$name.log"
status=0
$SIM_FOURSTATE -f "$out/$name.f" --top tb_issue_engine --threads "$THREADS" $extra +test=xcheck +period_ns=1.111 \
    >"$log" 2>&1 || status=$?

# Pass only on a clean end: the bench fails itself on any unknown control output
if [ $status -eq 0 ] && grep -q '^BENCH PASS$' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
    echo "xcheck: $name pass"
else
    grep -m 3 'BENCH FAIL' "$log" || tail -n 5 "$log"
    echo "xcheck: $name FAIL (log in $log)"
    exit 1
fi
