# ============================================================================
# common.sh : shared build steps for the adc_capture tests
# ============================================================================

ROOT=$(cd "$(dirname "${BASH_SOURCE[0]}")/../../.." && pwd)
MODEL_DIR=$ROOT/tests/unit/capture_models
export TMPDIR=/tmp

capture_rtl() {
  local files="$ROOT/rtl/tmr/tmr_vote.sv $ROOT/rtl/tmr/tmr_reset_sync.sv"
  files="$files $ROOT/rtl/tmr/tmr_setting_bank.sv $ROOT/rtl/tmr/tmr_sync.sv"
  for f in $(grep -v '^\s*$' "$ROOT/rtl/capture/sources.f"); do files="$files $ROOT/$f"; done
  echo "$files"
}

primitive_models() {
  local files=""
  for m in ECLKSYNCB CLKDIVF DCCA DELAYF IDDRX2F IDDRX1F ODDRX1F; do files="$files $ROOT/sim/ecp5/$m.v"; done
  echo "$files"
}

# Verilator build of tb_capture into $1/obj
build_verilator() {
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1fs \
    --top-module tb_capture -Mdir "$1/obj" -o tb -j 8 \
    "$ROOT/rtl/common/blm_pkg.sv" $(capture_rtl) $(primitive_models) \
    "$MODEL_DIR/adc_model.sv" "$MODEL_DIR/tb_capture.sv" > "$1/build.log" 2>&1
}

# Icarus 13 rejects one bit-select in blm_pkg.secded_decode, which this unit
# does not use, so the simulation reads a copy with that line rewritten.
build_icarus() {
  sed 's/result\.data\[i\] = ~data\[i\];/result.data = result.data ^ (64'"'"'d1 << i);/' \
    "$ROOT/rtl/common/blm_pkg.sv" > "$1/blm_pkg.sv"
  iverilog -g2012 -s "$2" -o "$1/$2.vvp" "$MODEL_DIR/adc_model.sv" $(primitive_models) \
    "$1/blm_pkg.sv" $(capture_rtl) "$MODEL_DIR/$2.sv" > "$1/build.log" 2>&1
}
