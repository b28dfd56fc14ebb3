#!/usr/bin/env bash
# bash tools/equiv.sh RESULTS_DIR NETLIST THREADS
# NETLIST is a verilog netlist, or a layout database (.odb) whose netlist is written first
set -euo pipefail

results=$(realpath "$1")
netlist=$2
threads=$3
work=$results/equiv

# the checker refuses paths through a link and inputs in its own folder, so it runs in the
# real results folder with every input one folder below.
rm -rf "$work"
mkdir -p "$work/in"
cp "$results/1_ref.v" "$results/1_ref.v.boxes" "$work/in/"
if [[ $netlist == *.odb ]]; then
  NETLIST_ODB=$netlist NETLIST_OUT=$work/in/netlist.v laypnr -no_init -no_splash -exit tools/odb_netlist.tcl
else
  cp "$netlist" "$work/in/netlist.v"
fi
cp -r "$results/1_hints" "$work/in/hints"
cp "$(realpath build/setup/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib)" "$work/in/sram.lib"
cp "$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib" "$work/in/cells.lib"

# scan_out is rewired by the chains, so it is dropped from a copy of the netlist too
python3 - "$work/in/netlist.v" <<'EDIT'
import re, sys
path = sys.argv[1]
text = open(path).read()
head, rest = text.split(');', 1)
head = re.sub(r',\s*scan_out\b|\bscan_out\s*,', '', head, count=1)
rest = re.sub(r'\boutput\s+(\[23:0\]\s*)?scan_out\s*;', r'wire \1scan_out;', rest, count=1)
open(path, 'w').write(head + ');' + rest)
EDIT

# A value that the RTL leaves open (a read past the end of an array, an x) is an RTL fault
# to mend at its cause, so the proof stops rather than take it as don't-care.
if grep -q -E '^(x|undriven|full_case|parallel_case) ' "$results/1_ref.findings"; then
  grep -E '^(x|undriven|full_case|parallel_case) ' "$results/1_ref.findings" | sed 's/^/open value in the reference: /'
  echo "equivalence not run: the reference holds open values" >&2
  exit 1
fi
golden_x=free

# no reset is named: every power-up of the netlist has to act as one of the rtl, which
# covers the states after any reset too.
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/1_ref.v', 'in/1_ref.v.boxes']
  - ['in/netlist.v', 'in/1_ref.v.boxes']
verilog_design1_top: 'zomba_srf'
verilog_design2_top: 'zomba_srf'
liberty_files: ['in/cells.lib', 'in/sram.lib']
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/hints']
threads: $threads
budget_wall_s: 840
report_json: 'report.json'
log_file: 'equiv.log'
JOB

cd "$work"
eqcheck --config job.yaml
