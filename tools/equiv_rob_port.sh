#!/usr/bin/env bash
# Usage: tools/equiv_rob_port.sh NETLIST STAGES WORK SOURCES...
set -euo pipefail
netlist=$1
stages=$2
work=$(realpath -m "$3")
shift 3
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# The checker refuses paths through links and inputs in its own folder, so it runs in the real build
# folder with its inputs one folder below.
mkdir -p "$work/in"
rm -rf "$work/in/stages"
cp -r "$stages" "$work/in/stages"

# REFERENCE
gatesyn ref --top rob_port -o "$work/in/ref.v" --findings "$work/in/ref.findings" --remove-port scan_out "$@"

# NETLIST
# The scan outputs are taken off a copy of the netlist, as off the reference.
sed -e '/^    scan_out,$/d' -e 's/^ output \[1:0\] scan_out;/ wire [1:0] scan_out;/' "$netlist" > "$work/in/net.v"

# JOB
libs=""
for vt in R L; do
    name=$([ $vt = R ] && echo RVT || echo LVT)
    for lib in INVBUF_${name}_SS_nldm_220122.lib.gz SIMPLE_${name}_SS_nldm_211120.lib.gz \
               AO_${name}_SS_nldm_211120.lib.gz OA_${name}_SS_nldm_211120.lib.gz SEQ_${name}_SS_nldm_220123.lib; do
        libs="$libs'$lib_dir/asap7sc7p5t_$lib', "
    done
done
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'rob_port'
verilog_design2_top: 'rob_port'
liberty_files: [${libs%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core', 'clk_half']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: 900
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
eqcheck --config job.yaml
