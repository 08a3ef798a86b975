#!/usr/bin/env bash
# ==============================================================================
# equivalence.sh : eqcheck proof of the routed netlist against the RTL
# ==============================================================================
# Usage: tools/equivalence.sh FOLDER, with FOLDER/inputs/routed_no_scan_out.v
# written and the synthesis settings of flow/flow.mk in the environment.
# With GOLDEN_NETLIST set, the reference is that synthesized netlist instead
# of the RTL. Exit 0 is a proof, 1 a difference that eqcheck found, 2
# anything else.
set -o pipefail

fail() { echo "equivalence.sh: $*"; exit 2; }
for name in PLATFORM_DIR RTL_FILES WALKERS FUNC_SDC; do
  [[ -n "${!name:-}" ]] || fail "$name is not set"
done

# eqcheck refuses a path through a symbolic link and inputs in its own folder
work="$(realpath "${1:-}")" && [[ -n "${1:-}" ]] || fail "no folder given"
inputs="$work/inputs"
synth_script="$(realpath "${SYNTH_SCRIPT:-tools/synth.tcl}")" || fail "no synthesis script"
[[ -s "$inputs/routed_no_scan_out.v" ]] || fail "no netlist in $inputs"
cd "$work" || fail "no folder $work"
lib_dir="$PLATFORM_DIR/lib/NLDM"
threads="${THREADS:-8}"
wall="${EQUIV_WALL_S:-480}"

# ------------------------------------------------------------------------------
# Libraries, unpacked at run time
# ------------------------------------------------------------------------------
libraries=()
for vt in LVT SLVT; do
  for group in "SEQ_${vt}_SS_nldm_220123.lib" "INVBUF_${vt}_SS_nldm_220122.lib.gz" "AO_${vt}_SS_nldm_211120.lib.gz" \
               "OA_${vt}_SS_nldm_211120.lib.gz" "SIMPLE_${vt}_SS_nldm_211120.lib.gz"; do
    source_file="$lib_dir/asap7sc7p5t_$group"
    target="$inputs/$(basename "${source_file%.gz}")"
    if [[ "$source_file" == *.gz ]]; then gunzip -c "$source_file" > "$target"; else cp "$source_file" "$target"; fi \
      || fail "library $source_file not read"
    libraries+=("inputs/$(basename "$target")")
  done
done
for macro in fakeram_256x64 fakeram7_64x28; do
  cp "$lib_dir/$macro.lib" "$inputs/$macro.lib" || fail "library $macro.lib not read"
  libraries+=("inputs/$macro.lib")
done

# ------------------------------------------------------------------------------
# Reference netlist
# ------------------------------------------------------------------------------
# A change made on spare cells is proved against the synthesis of the patched
# RTL: register names match, and the search needs no hints. Its scan outputs,
# tied low, go as they go from the routed netlist.
if [[ -n "${GOLDEN_NETLIST:-}" ]]; then
  sed -e '0,/scan_in, scan_out,/s//scan_in,/' -e '/^ *output \[15:0\] scan_out;/d' -e 's/\.Y(scan_out\[[0-9]*\])/.Y()/' \
    "$GOLDEN_NETLIST" > inputs/golden.v || fail "no reference netlist"
  if grep -q scan_out inputs/golden.v || ! grep -q '^module iommu' inputs/golden.v; then fail "scan outputs left in the reference netlist"; fi
  library_list=$(printf "'%s', " "${libraries[@]}")
  cat > job.yaml <<JOB
input_paths:
  - 'inputs/golden.v'
  - 'inputs/routed_no_scan_out.v'
verilog_design1_top: 'iommu'
verilog_design2_top: 'iommu'
liberty_files: [${library_list%, }]
mode: replace
golden_x: free
coarse_cells: false
clock: ['clk']
control_rule: off
constants: {scan_en: 0}
ignored_cells: ['TAPCELL_ASAP7_75t_L']
threads: $threads
budget_wall_s: $wall
report_json: 'report.json'
JOB
fi

# ------------------------------------------------------------------------------
# Reference
# ------------------------------------------------------------------------------
# The RTL as word-level cells, without the scan outputs. The clock gate and
# the SRAMs are library cells, so every library is given and the job compares
# them as cells and boxes.
if [[ -z "${GOLDEN_NETLIST:-}" ]]; then
library_options=()
for library in "${libraries[@]}"; do library_options+=(--lib "$library"); done
# shellcheck disable=SC2086
timeout 600 gatesyn ref --top iommu -G WALKERS="$WALKERS" "${library_options[@]}" \
  --remove-port scan_out --findings inputs/reference.findings --threads "$threads" \
  -o inputs/reference.v $RTL_FILES > reference.log 2>&1 || { tail -20 reference.log; fail "no reference"; }

# ------------------------------------------------------------------------------
# Synthesis stages
# ------------------------------------------------------------------------------
# The search needs the inner stages of the synthesis that made the netlist.
# The flow's synthesis script writes none, so it runs again here with its
# synthesize call wrapped. The same inputs give the same netlist, and the
# stages only guide the search, so a stale copy costs time, not soundness.
mkdir -p synthesis
cat > synthesis/stages.tcl <<'TCL'
rename synthesize synthesize_plain
proc synthesize {args} { synthesize_plain {*}$args -stages $::env(SYNTH_STAGES) }
source $::env(SYNTH_SCRIPT)
TCL
SYNTH_SCRIPT="$synth_script" SYNTH_STAGES="$inputs/stages" SYNTH_NETLIST="$work/synthesis/netlist.v" \
  SYNTH_SDC="$work/synthesis/netlist.sdc" SYNTH_REPORTS="$work/synthesis/reports" THREADS="$threads" \
  timeout 1800 gatesyn synthesis/stages.tcl > synthesis.log 2>&1 || { tail -20 synthesis.log; fail "no synthesis stages"; }
if [[ -n "${FLOW_NETLIST:-}" ]] && ! cmp -s synthesis/netlist.v "$FLOW_NETLIST"; then
  echo "equivalence.sh: note: the stages come from a synthesis that differs from $FLOW_NETLIST"
fi

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------
# Both clocks come from clk. The control clock is a gated copy, so the
# crossings between them stay unchecked under control_rule off. scan_en is
# held low. test_mode stays free, and no reset is assumed.
library_list=$(printf "'%s', " "${libraries[@]}")
cat > job.yaml <<JOB
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/routed_no_scan_out.v', 'inputs/reference.v.boxes']
verilog_design1_top: 'iommu'
verilog_design2_top: 'iommu'
liberty_files: [${library_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
control_rule: off
constants: {scan_en: 0}
ignored_cells: ['TAPCELL_ASAP7_75t_L']
hints: ['inputs/stages']
threads: $threads
budget_wall_s: $wall
report_json: 'report.json'
JOB
fi

# ------------------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------------------
# The outer limit ends a run that overstays its own budget.
start=$(date +%s)
status=0
timeout --kill-after=30 $(( wall + 120 )) eqcheck --config job.yaml > equivalence.log 2>&1 || status=$?
verdict=$(grep -o 'Verdict: .*' equivalence.log | tail -1)
echo "eqcheck exit $status after $(( $(date +%s) - start )) s"
grep -o 'Found difference for .*' equivalence.log | head -3
echo "${verdict:-no verdict line}"

if [[ $status -eq 0 && "$verdict" == "Verdict: EQUIVALENT (exit 0)"* ]]; then exit 0; fi
if [[ $status -eq 1 && "$verdict" == "Verdict: NOT-EQUIVALENT (exit 1)"* ]]; then exit 1; fi
exit 2
