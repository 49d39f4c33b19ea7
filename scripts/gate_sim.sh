# Sourced by scan_shift.sh and reset_sim.sh.

# Writes the kit's cell models for simulation into $1.
prepare_models() {
  local out_dir=$1
  local model_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
  local combinational="asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v"
  local sequential=asap7sc7p5t_SEQ_RVT_TT_220101.v
  local file vt delayed outputs

  for file in $combinational $sequential; do
    if [ ! -f "$model_dir/$file" ]; then
      echo "gate_sim: $model_dir/$file is missing" >&2
      return 1
    fi
  done
  mkdir -p "$out_dir"

  # FLOP OUTPUT DELAY
  # The models have no delays, so a clock that passes a clock gate or a buffer
  # reaches its flops some delta cycles after the others. A 20 ps delay on
  # every flop and latch output keeps each capture ahead of the data that the
  # same edge launches.
  sed -E 's/^(\s*)buf \((Q|QN), /\1buf #0.02 (\2, /' "$model_dir/$sequential" > "$out_dir/sequential.v"
  delayed=$(grep -c 'buf #0.02 (' "$out_dir/sequential.v" || true)
  outputs=$(grep -cE '^\s*buf \((Q|QN),' "$model_dir/$sequential" || true)
  if [ "$delayed" -eq 0 ] || [ "$delayed" -ne "$outputs" ]; then
    echo "gate_sim: delayed $delayed of $outputs flop outputs in $sequential" >&2
    return 1
  fi

  # THRESHOLD VOLTAGES
  # The kit has models for RVT only. The netlists also use the LVT and SLVT
  # cells of the same function, so every model is copied under those names.
  for vt in R L SL; do
    for file in $combinational; do
      sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$model_dir/$file"
    done > "$out_dir/cells_$vt.v"
    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$out_dir/sequential.v" >> "$out_dir/cells_$vt.v"
  done
  rm "$out_dir/sequential.v"
}

# Compiles bench $1 for level $2 on netlist $3 in folder $4, runs it with the
# remaining arguments as plusargs and passes only on the bench's closing line.
run_bench() {
  local bench=$1 level=$2 netlist=$3 work_dir=$4
  shift 4
  local top=${bench}_tb
  local root defines=() stub=() status start
  root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)

  case $level in
    rtu_tile) ;;
    rtu_top) defines=(-DRTU_TOP); stub=("$root/tb/rtu_tile_stub.v") ;;
    *) echo "$bench: unknown level $level" >&2; return 1 ;;
  esac
  if [ ! -f "$netlist" ]; then
    echo "$bench: netlist $netlist is missing" >&2
    return 1
  fi
  for tool in iverilog vvp timeout; do
    if ! command -v $tool > /dev/null; then
      echo "$bench: $tool is not on PATH" >&2
      return 1
    fi
  done
  mkdir -p "$work_dir"
  prepare_models "$work_dir/models" || return 1
  start=$SECONDS

  # COMPILE
  # Icarus reports every ifnone edge path in the models' specify blocks, which
  # are not simulated here. Any other message stops the run.
  iverilog -g2012 -s "$top" "${defines[@]}" -o "$work_dir/$bench.vvp" "$root/tb/$top.sv" "${stub[@]}" "$netlist" \
    "$work_dir"/models/cells_R.v "$work_dir"/models/cells_L.v "$work_dir"/models/cells_SL.v \
    > "$work_dir/${bench}_compile.log" 2>&1
  status=$?
  if [ $status -ne 0 ] || grep -v 'sorry: ifnone with an edge-sensitive path is not supported' "$work_dir/${bench}_compile.log" | grep -q .; then
    grep -v 'sorry: ifnone' "$work_dir/${bench}_compile.log" | head -20
    echo "$bench: compile of $netlist failed or gave messages, see $work_dir/${bench}_compile.log" >&2
    return 1
  fi
  echo "$bench: compiled $level from $netlist in $((SECONDS - start)) s"

  # SIMULATE
  # The top's scan shift (12,306 cycles through 1.04 million cells) simulated
  # in 296 s beside a sign-off run on a 15-core host and timed out at 300 s
  # twice beside another (run r48), so the limit is 900 s.
  timeout 900 vvp -n "$work_dir/$bench.vvp" "$@" > "$work_dir/$bench.log" 2>&1
  status=$?
  cat "$work_dir/$bench.log"
  if [ $status -eq 124 ]; then
    echo "$bench: timed out after 900 s" >&2
    return 1
  fi
  if [ $status -ne 0 ] || ! grep -q "^$bench: .*passed" "$work_dir/$bench.log" || grep -q '^FAIL\|FATAL\|ERROR' "$work_dir/$bench.log"; then
    echo "$bench: $level FAILED (exit $status), see $work_dir/$bench.log" >&2
    return 1
  fi
  echo "$bench: $level passed in $((SECONDS - start)) s"
}
