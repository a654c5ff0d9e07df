#!/usr/bin/env bash
# Four-state reset check
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/checks_sim/fourstate
replacements=()
while [ $# -gt 0 ]; do
  case $1 in
    --out)
      out=$2
      shift 2
      ;;
    *=*)
      replacements+=("$1")
      shift
      ;;
    *)
      echo "usage: $0 [--out DIR] [RTL_FILE=COPY ...]" >&2
      exit 2
      ;;
  esac
done
mkdir -p "$out"
start=$SECONDS

# List the RTL, with any file swapped for its copy
files=" $(${PYTHON_EXE:-python3} -c 'import json; print(" ".join(json.load(open("designs/hcs_top.json"))["files"]))') "
for pair in ${replacements[@]+"${replacements[@]}"}; do
  original=${pair%%=*}
  copy=${pair#*=}
  if [[ $files != *" $original "* ]]; then
    echo "fourstate: FAIL, $original is not in the RTL file list"
    exit 1
  fi
  files=${files/ $original / $copy }
  echo "fourstate: $original replaced by $copy"
done

# Synthesize to generic gates
# Icarus 13 stops on the RTL with an internal assertion (elab_expr.cc) at a struct member
# part-select passed to a function, so the check runs on a Yosys netlist of the RTL instead.
# The hierarchy is kept because Icarus takes far too long to elaborate the flat netlist.
# Enables and synchronous resets are unmapped into multiplexers, because the library models
# of enable flops hold their state on an unknown enable and would hide an X.
cat > "$out/synth.ys" <<EOF
read_slang --keep-hierarchy --ignore-assertions --top hcs_top $files model/icg_model.sv model/fakeregfile_128x64.sv --blackboxed-module ICGx1_ASAP7_75t_L --blackboxed-module fakeregfile_128x64
setattr -unset init
synth -top hcs_top
dffunmap
stat
write_verilog -noattr $out/hcs_top_gates.v
EOF
echo "fourstate: synthesizing hcs_top to generic gates with Yosys"
if ! yosys -q -l "$out/synth.log" -s "$out/synth.ys" > "$out/synth.out" 2>&1; then
  tail -n 20 "$out/synth.out"
  echo "fourstate: FAIL, synthesis stopped (see $out/synth.log)"
  exit 1
fi
echo "fourstate: netlist written in $((SECONDS - start)) s"

# Compile with the gate, clock gate and register file models
simcells=$(yosys-config --datdir)/simcells.v
echo "fourstate: compiling the testbench with Icarus"
if ! iverilog -g2012 -o "$out/fourstate.vvp" -s hcs_fourstate_tb tb/hcs_fourstate_tb.sv "$out/hcs_top_gates.v" \
    model/icg_model.sv model/fakeregfile_128x64.sv "$simcells" > "$out/iverilog.log" 2>&1; then
  tail -n 20 "$out/iverilog.log"
  echo "fourstate: FAIL, Icarus could not compile the netlist"
  exit 1
fi

# Simulate
status=0
vvp -n "$out/fourstate.vvp" | tee "$out/simulation.log" || status=$?
if [ "$status" -ne 0 ] || ! grep -q "^fourstate: PASS" "$out/simulation.log"; then
  echo "fourstate: FAIL after $((SECONDS - start)) s"
  exit 1
fi
echo "fourstate: done in $((SECONDS - start)) s"
