#!/usr/bin/env bash
# usage: tools/eco_equivalence.sh [--spares COUNT [--clones COUNT] [--names REFERENCE] [--unequal HELD]]
#        NETLIST RUN_DIR STAGES RTL_FILES...
set -uo pipefail

fail() {
    echo "eco equivalence: $*"
    exit 1
}

# spare cells, clock gate clones, spare flops in use and the verdict wanted
spares=
clones=
names=
unequal=
if [ "${1:-}" = --spares ]; then
    spares=${2:-}
    shift 2
    [[ $spares =~ ^[0-9]+$ ]] || fail "the spare count '$spares' is not a number"
    read -ra lefs <<< "${LEFS:-}"
    [ ${#lefs[@]} -gt 0 ] || fail "LEFS names no LEF files for the spare cells"
fi
if [ "${1:-}" = --clones ]; then
    clones=${2:-}
    shift 2
    [[ $clones =~ ^[0-9]+$ ]] || fail "the clone count '$clones' is not a number"
    [ -n "$spares" ] || fail "--clones needs --spares"
    clone_prefix=${CLONE_PREFIX:-}
    [ -n "$clone_prefix" ] || fail "CLONE_PREFIX names no prefix for the clock gate clones"
fi
if [ "${1:-}" = --names ]; then
    [ -n "$spares" ] || fail "--names needs --spares"
    names=$(realpath -e "${2:-}") || fail "no reference netlist ${2:-}"
    shift 2
fi
if [ "${1:-}" = --unequal ]; then
    [ -n "$spares" ] || fail "--unequal needs --spares"
    unequal=1
    # inputs held in the run, each NAME=VALUE or NAME[HIGH:LOW]=VALUE
    held="scan_en: 0"
    read -ra items <<< "${2:-}"
    for item in "${items[@]}"; do
        [[ $item =~ ^([A-Za-z_][A-Za-z0-9_]*)(\[([0-9]+):([0-9]+)\])?=(0x[0-9a-fA-F]+|[0-9]+)$ ]] \
            || fail "unparsed held input '$item'"
        name=${BASH_REMATCH[1]}
        value=$((BASH_REMATCH[5]))
        if [ -n "${BASH_REMATCH[2]}" ]; then
            for ((bit = BASH_REMATCH[4]; bit <= BASH_REMATCH[3]; bit++)); do
                held+=", '$name[$bit]': $(((value >> (bit - BASH_REMATCH[4])) & 1))"
            done
        else
            held+=", $name: $value"
        fi
    done
    shift 2
fi

[ $# -ge 4 ] || fail "usage: tools/eco_equivalence.sh [--spares COUNT [--clones COUNT] [--names REFERENCE] [--unequal HELD]] NETLIST RUN_DIR STAGES RTL_FILES..."

# eqcheck refuses paths through symbolic links, so every path is resolved
netlist=$(realpath -e "$1") || fail "no netlist $1"
mkdir -p "$2" || fail "no run folder $2"
run_dir=$(realpath "$2")
stages=$(realpath -e "$3") || fail "no synthesis stages in $3"
shift 3
rtl_files=()
for file in "$@"; do
    rtl_files+=("$(realpath -e "$file")") || fail "no RTL file $file"
done
cpus=${CPUS:-0-7}
threads=${THREADS:-8}
mutant_dir=${run_dir}_mutant

# libraries as synthesis reads them, the macros last
library_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=()
for vt in L SL R; do
    for group in SEQ INVBUF SIMPLE AO OA; do
        found=("$library_dir"/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*)
        [ -f "${found[0]}" ] || fail "no $group ${vt}VT library"
        libraries+=("${found[0]}")
    done
done
libraries+=("$library_dir/fakeregfile_128x64.lib" "$library_dir/fakeram7_256x256.lib")

# $1: folder of the run, with its inputs one level below in in/
write_job() {
    local list
    list=$(printf "'%s', " "${libraries[@]}")
    cat > "$1/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/pse.v', 'in/ref.v.boxes']
verilog_design1_top: 'pse'
verilog_design2_top: 'pse'
liberty_files: [${list%, }]
mode: replace
golden_x: free
coarse_cells: true
no_guess: true
clock: ['core_clk', 'cfg_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: 1800
report_json: 'report.json'
EOF
}

# $1: folder of the run; prints the verdict and returns the exit code
run_check() {
    (cd "$1" && taskset -c "$cpus" eqcheck --config job.yaml > eqcheck.log 2>&1)
    local status=$?
    grep -o 'Verdict: .*' "$1/eqcheck.log" | cut -c1-400 || tail -5 "$1/eqcheck.log"
    return $status
}

# reference
# the RTL ties the scan outputs low and the chains drive them in the layout,
# so they leave both sides
rm -rf "$run_dir" "$mutant_dir"
mkdir -p "$run_dir/in"
lib_options=()
for library in "${libraries[@]}"; do lib_options+=(--lib "$library"); done
taskset -c "$cpus" gatesyn ref --top pse "${lib_options[@]}" --remove-port scan_out \
    --findings "$run_dir/in/ref.findings" -o "$run_dir/in/ref.v" "${rtl_files[@]}" > "$run_dir/ref.log" 2>&1 \
    || { tail -20 "$run_dir/ref.log"; fail "the reference was not written"; }
grep -vE '^(wire|memory|module|file) ' "$run_dir/in/ref.findings" | sed 's/^/reference finding: /'

# netlist copy and hints
python3 scripts/trim_netlist.py "$netlist" "$run_dir/in/pse.v" --remove-port scan_out || fail "no netlist copy"

# the copy leaves out the unused spare cells, and their count must equal the
# spare check's, so that a spare wired into the logic stays in the proof
if [ -n "$spares" ]; then
    mv "$run_dir/in/pse.v" "$run_dir/trimmed.v"
    taskset -c "$cpus" python3 scripts/drop_spares.py "$run_dir/trimmed.v" "$run_dir/in/pse.v" --lef "${lefs[@]}" \
        --expect "$spares" --list "$run_dir/spares.txt" || fail "the spare cells left out are not the $spares counted"
fi

# a clone of a clock gate is a second gate latch that eqcheck cannot pair
# with any register of the reference, and it gave no answer (exit 2) with
# them in, and also with the originals folded into the clones; each clone,
# which has the enables and clock source of its original, is folded into the
# original in the copy, which leaves the gated clock as it is
if [ -n "$clones" ]; then
    mv "$run_dir/in/pse.v" "$run_dir/unfolded.v"
    taskset -c "$cpus" python3 scripts/fold_gate_clones.py "$run_dir/unfolded.v" "$run_dir/in/pse.v" --lef "${lefs[@]}" \
        --expect "$clones" --prefix "$clone_prefix" || fail "the clock gate clones folded are not the $clones counted"
fi

# the new flops carry the ECO's prefix before their register names, which
# eqcheck pairs registers by; the copy takes the prefix off those instance
# names alone, which leaves the logic as it is
flops=$(grep -cE '^\s*SDF\S+\s+\\?eco_' "$run_dir/in/pse.v")
sed -i -E 's/^(\s*SDF\S+\s+\\?)eco_/\1/' "$run_dir/in/pse.v"
left=$(grep -cE '^\s*SDF\S+\s+\\?eco_' "$run_dir/in/pse.v")
[ "$left" -eq 0 ] || fail "$left new flops keep the prefix in the copy"
echo "new flops paired by register name: $flops"

# a spare flop in use keeps its spare name, which pairs with no register of
# the reference, and eqcheck then gave no answer (exit 2); the copy gives it
# the name of the one register of the reference that no flop carries
if [ -n "$names" ]; then
    mv "$run_dir/in/pse.v" "$run_dir/unnamed.v"
    taskset -c "$cpus" python3 scripts/name_spare_flops.py "$run_dir/unnamed.v" "$run_dir/in/pse.v" --reference "$names" \
        || fail "the spare flops in use are not paired with the new registers"
fi
cp -r "$stages" "$run_dir/in/stages"

# proof
write_job "$run_dir"

# for a difference that shows only through a register read across the
# clock crossing, the search found no trace to a port and gave no answer
# (exit 2); from reset, with the register port held on one address, it
# reaches the port, and a difference under held inputs is still one
if [ -n "$unequal" ]; then
    sed -i "s/^constants: .*/constants: {$held}/" "$run_dir/job.yaml"
    printf 'reset: {core_rst_n: 0, cfg_rst_n: 0}\nreset_cycles: 8\nsettle_on: each_clock\n' >> "$run_dir/job.yaml"
fi
run_check "$run_dir"
status=$?
if [ -n "$unequal" ]; then
    [ $status -eq 1 ] || fail "$netlist was not found unequal to the RTL (exit $status, see $run_dir/eqcheck.log)"
    echo "eco equivalence: $netlist was found unequal to the RTL with $spares spare cells left out, as it must be"
    exit 0
fi
[ $status -eq 0 ] || fail "$netlist is not proved equal to the RTL (exit $status, see $run_dir/eqcheck.log)"

# mutant
# the first inverter of the ECO's own cells becomes a buffer with the same
# pins, so the patch itself carries the fault; the check must answer 'not
# equivalent' (exit 1). A layout made from RTL has no ECO cells, and names
# the prefix of the cells to take it from in MUTANT_PREFIX.
mutant_prefix=${MUTANT_PREFIX:-eco_}
mkdir -p "$mutant_dir/in"
cp -r "$run_dir/in/ref.v" "$run_dir/in/ref.v.boxes" "$run_dir/in/stages" "$mutant_dir/in/"
sed -E '0,/^(\s*)INVx[0-9p]+_(ASAP7_75t_[A-Z]+) (\\?'"$mutant_prefix"')/s//\1BUFx2_\2 \3/' "$run_dir/in/pse.v" > "$mutant_dir/in/pse.v"
changed=$(diff "$run_dir/in/pse.v" "$mutant_dir/in/pse.v" | grep -c '^>')
[ "$changed" -eq 1 ] || fail "the mutant changes $changed lines, not one"
diff "$run_dir/in/pse.v" "$mutant_dir/in/pse.v" | grep '^>' | sed 's/^> */mutant: /'
write_job "$mutant_dir"
run_check "$mutant_dir"
status=$?
[ $status -eq 1 ] || fail "the mutant was not found unequal (exit $status, see $mutant_dir/eqcheck.log)"

# spliced spare
# a tied spare inverter is placed in front of reg_ack, so the copy must keep
# exactly that one spare, and the check must answer 'not equivalent' (exit 1)
if [ -n "$spares" ]; then
    spliced_dir=${run_dir}_spliced
    rm -rf "$spliced_dir"
    mkdir -p "$spliced_dir/in"
    cp -r "$run_dir/in/ref.v" "$run_dir/in/ref.v.boxes" "$run_dir/in/stages" "$spliced_dir/in/"
    taskset -c "$cpus" python3 scripts/drop_spares.py "$run_dir/trimmed.v" "$spliced_dir/in/pse.v" --lef "${lefs[@]}" \
        --expect $((spares - 1)) --splice reg_ack > "$spliced_dir/drop_spares.log" \
        || { cat "$spliced_dir/drop_spares.log"; fail "the spliced copy does not keep exactly the spliced spare"; }
    grep -E '^(spliced|PASS)' "$spliced_dir/drop_spares.log"
    if [ -n "$clones" ]; then
        mv "$spliced_dir/in/pse.v" "$spliced_dir/unfolded.v"
        taskset -c "$cpus" python3 scripts/fold_gate_clones.py "$spliced_dir/unfolded.v" "$spliced_dir/in/pse.v" \
            --lef "${lefs[@]}" --expect "$clones" --prefix "$clone_prefix" > "$spliced_dir/fold.log" \
            || { cat "$spliced_dir/fold.log"; fail "the spliced copy's clones are not the $clones counted"; }
    fi
    sed -i -E 's/^(\s*SDF\S+\s+\\?)eco_/\1/' "$spliced_dir/in/pse.v"
    if [ -n "$names" ]; then
        mv "$spliced_dir/in/pse.v" "$spliced_dir/unnamed.v"
        taskset -c "$cpus" python3 scripts/name_spare_flops.py "$spliced_dir/unnamed.v" "$spliced_dir/in/pse.v" \
            --reference "$names" > "$spliced_dir/names.log" \
            || { cat "$spliced_dir/names.log"; fail "the spliced copy's spare flops are not paired"; }
    fi
    write_job "$spliced_dir"
    run_check "$spliced_dir"
    status=$?
    [ $status -eq 1 ] || fail "the spliced spare was not found unequal (exit $status, see $spliced_dir/eqcheck.log)"
    echo "eco equivalence: $netlist equals the RTL with $spares spare cells left out, and the mutant and the spliced spare were found unequal"
    exit 0
fi

echo "eco equivalence: $netlist equals the RTL, and the mutant was found unequal"
