#!/bin/bash
set -uo pipefail

usage="usage: scripts/rtl_miter.sh [--bad] [--work DIR] NETLIST"
script_dir=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$script_dir/.." && pwd)
top=rtu_tile
bad=0
work=
while [ $# -gt 0 ]; do
  case $1 in
    --bad) bad=1; shift ;;
    --work) work=${2:-}; shift 2 || { echo "$usage" >&2; exit 2; } ;;
    -*) echo "$usage" >&2; exit 2 ;;
    *) break ;;
  esac
done
if [ $# -ne 1 ]; then
  echo "$usage" >&2
  exit 2
fi
netlist=$1

fail() {
  echo "rtl_miter: $*" >&2
  echo "rtl_miter: FAIL, the check did not complete"
  exit 2
}

# TOOLS AND INPUTS
# yosys-abc hangs where TMPDIR is a long path.
export TMPDIR=/tmp
YOSYS=${YOSYS:-yosys}
ABC=${ABC:-yosys-abc}
PYTHON=${PYTHON:-python3}
STEP_SECONDS=${RTL_MITER_STEP_SECONDS:-3600}
PROOF_SECONDS=${RTL_MITER_PROOF_SECONDS:-3600}
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
for tool in "$YOSYS" "$ABC" "$PYTHON" timeout gzip; do
  command -v "$tool" > /dev/null || fail "$tool is missing"
done
[ -f "$netlist" ] || fail "netlist $netlist is missing"
rtl_files=$(ls "$root"/rtl/*.v 2> /dev/null | sort)
[ -n "$rtl_files" ] || fail "no RTL under $root/rtl"
libs=()
for family in AO OA INVBUF SIMPLE; do
  for vt in LVT RVT SLVT; do
    lib=$(ls "$lib_dir"/asap7sc7p5t_${family}_${vt}_TT_nldm_2*.lib.gz 2> /dev/null | sort | tail -1)
    [ -n "$lib" ] || fail "no $family $vt Liberty under $lib_dir"
    libs+=("$lib")
  done
done

if [ -z "$work" ]; then
  work=$(mktemp -d /tmp/rtl_miter.XXXXXX) || fail "no temporary folder"
  trap 'rm -rf "$work"' EXIT
fi
mkdir -p "$work/lib" "$work/models" "$work/logs" || fail "cannot write $work"
start=$(date +%s)

# LIBERTY
# The kit's combinational cells are read from views unpacked here; every flop
# and clock gate has a model below.
for lib in "${libs[@]}"; do
  gzip -dc "$lib" > "$work/lib/$(basename "$lib" .gz)" || fail "cannot unpack $lib"
done

# CELL MODELS
# A flop's clock pin is taken as its load enable: the clock port is held at
# 1, so the pin sees 1 through the tree and ENA through a clock gate. An odd
# number of inversions in a clock path shows as a register that never loads.
# Each flop is cut at cut_point, whose D is the next state and Q the state.
{
  echo '(* blackbox *) module cut_point (input D, output Q); endmodule'
  for vt in L R SL; do
    for size in 1 2 3 4; do
      echo "module SDFHx${size}_ASAP7_75t_${vt} (input CLK, input D, input SE, input SI, output QN);"
      echo '  wire state;'
      echo '  cut_point cut (.D(CLK ? (SE ? SI : D) : state), .Q(state));'
      echo '  assign QN = ~state;'
      echo 'endmodule'
      echo "module DFFHQNx${size}_ASAP7_75t_${vt} (input CLK, input D, output QN);"
      echo '  wire state;'
      echo '  cut_point cut (.D(CLK ? D : state), .Q(state));'
      echo '  assign QN = ~state;'
      echo 'endmodule'
    done
    for size in x1 x2 x2p67DC x3 x4DC x5p33DC x6p67DC x8DC; do
      echo "module ICG${size}_ASAP7_75t_${vt} (input CLK, input ENA, input SE, output GCLK);"
      echo '  assign GCLK = CLK & (ENA | SE);'
      echo 'endmodule'
    done
    for cell in FILLER FILLERxp5 TAPCELL DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10; do
      echo "module ${cell}_ASAP7_75t_${vt}; endmodule"
    done
  done
} > "$work/models/cells.v"
cat > "$work/models/cut_dff.v" << 'EOF'
(* techmap_celltype = "$dff" *)
module cut_dff (CLK, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  input CLK;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  wire _TECHMAP_FAIL_ = !CLK_POLARITY;
  genvar i;
  for (i = 0; i < WIDTH; i = i + 1) begin : bit
    cut_point cut (.D(CLK ? D[i] : Q[i]), .Q(Q[i]));
  end
endmodule
EOF

# BAD INPUT
# The mutant swaps the gate that drives credit_q's D pin between AND2 and OR2,
# and the check must then report credit_q as differing.
if [ $bad -eq 1 ]; then
  "$PYTHON" "$script_dir/rtl_miter.py" mutate --netlist "$netlist" --register credit_q --out "$work/mutant.v" \
    || fail "cannot make the mutant"
  netlist=$work/mutant.v
fi

# RTL AND NETLIST
# Both sides are read at once; a step reports its own failure, and the check
# stops only when both have ended.
run_step() {
  local step=$1 status
  MITER_WORK=$work MITER_STEP=$step MITER_TOP=$top MITER_RTL="$rtl_files" MITER_NETLIST=$netlist \
    timeout "$STEP_SECONDS" "$YOSYS" -q -l "$work/logs/$step.log" -c "$script_dir/rtl_miter.tcl" > /dev/null 2>&1
  status=$?
  if [ $status -eq 124 ]; then
    echo "rtl_miter: step $step timed out after $STEP_SECONDS s" >&2
  elif [ $status -ne 0 ]; then
    grep -m 3 ERROR "$work/logs/$step.log" >&2
    echo "rtl_miter: step $step failed (log $work/logs/$step.log)" >&2
  fi
  return $status
}

run_step rtl &
rtl_job=$!
run_step netlist &
netlist_job=$!
wait $rtl_job
rtl_status=$?
wait $netlist_job
netlist_status=$?
[ $rtl_status -eq 0 ] && [ $netlist_status -eq 0 ] || fail "the RTL or the netlist could not be read"

# PAIRING AND PROOF
"$PYTHON" "$script_dir/rtl_miter.py" build --rules "$script_dir/rtl_miter.pairs" --top $top \
  --rtl "$work/rtl_registers.json" --gold "$work/gold_ports.json" --gate "$work/gate_ports.json" \
  --miter "$work/miter.v" --points "$work/points.tsv" --unpaired "$work/unpaired.tsv" \
  --assumed "$work/assumed.json" || fail "pairing failed"
run_step miter || fail "the miter could not be built"

"$PYTHON" "$script_dir/rtl_miter.py" prove --work "$work" --top $top --netlist "$1" --abc "$ABC" \
  --seconds "$PROOF_SECONDS"
status=$?
[ $status -le 1 ] || fail "the proof did not complete"
echo "rtl_miter: $(( $(date +%s) - start )) s"
exit $status
