#!/bin/bash
set -euo pipefail

# ARGUMENTS: WORK_DIR NETLIST STAGES_DIR|- [LANES=n] [SCAN=1] RTL_FILES..

work=$(realpath -m "$1")
netlist=$(realpath "$2")
stages=$3
shift 3
if [ "$stages" != - ]; then stages=$(realpath "$stages"); fi

parameters=()
scan=0
while [ $# -gt 0 ]; do
  case $1 in
    LANES=*) parameters+=(-G "$1"); shift ;;
    SCAN=1) scan=1; shift ;;
    *) break ;;
  esac
done
sources=()
for source in "$@"; do sources+=("$(realpath "$source")"); done

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
stdcell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_lib=$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real folder with inputs below.
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"

# REFERENCE
removed=()
if [ $scan = 1 ]; then removed=(--remove-port scan_out); fi
gatesyn ref --top pauillac_isp --lib "$stdcell_lib" --lib "$sram_lib" "${parameters[@]}" "${removed[@]}" \
  --findings in/ref.findings -o in/ref.v "${sources[@]}" 2> ref.log

# CANDIDATE
# Scan outputs have no counterpart in the RTL, so they become plain wires in a copy of the netlist. A scan flop that
# is not stitched yet has an open scan input, which is tied low there: scan_en is held at 0, so it is never selected.
if [ $scan = 1 ]; then
  python3 - "$netlist" in/net.v <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
header = re.search(r"module\s+pauillac_isp\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",") if port.strip() != "scan_out"]
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
text, count = re.subn(r"\boutput(\s+\[16:0\]\s+scan_out\s*;)", r"wire\1", text)
if count != 1:
    sys.exit("scan_out declaration not found in " + sys.argv[1])
def tie_scan_input(match):
    return match[0] if ".SCD(" in match[0] else match[0][:-2].rstrip() + ",\n    .SCD(1'b0));"
text, flops = re.subn(r"\bsg13g2_sdf\w+\s+\S+\s*\(.*?\);", tie_scan_input, text, flags=re.S)
print(f"equiv: {flops} scan flops in the netlist")
open(sys.argv[2], "w").write(text)
EOF
else
  cp "$netlist" in/net.v
fi
hints=""
if [ "$stages" != - ]; then
  cp -r "$stages" in/stages
  hints="hints: ['in/stages']"
fi

# JOB
# An x of the reference may be matched by any value only where the findings show x, undriven nets or case pragmas.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' in/ref.findings; then
  golden_x=dont_care
  echo "equiv: golden_x dont_care, for these findings:"
  grep -E '^(x|undriven|full_case|parallel_case)\b' in/ref.findings | head -20
fi
constants=""
if [ $scan = 1 ]; then constants="constants: {scan_en: 0}"; fi

cat > job.yaml <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'pauillac_isp'
verilog_design2_top: 'pauillac_isp'
liberty_files: ['$stdcell_lib', '$sram_lib']
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'hclk']
control_rule: off
$constants
$hints
threads: 2
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
EOF

# PROOF
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -n 20 run.log
case $status in
  0) echo "equiv: PASS ($netlist)" ;;
  1) echo "equiv: FAIL, not equivalent" ;;
  2) echo "equiv: FAIL, no answer within the budget" ;;
  *) echo "equiv: FAIL, eqcheck exit $status" ;;
esac
exit $status
