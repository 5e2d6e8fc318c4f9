#!/usr/bin/env bash
# Unit tests of rdn_regs and rdn_inverse. With --selftest, each check is also
# run on broken copies of the RTL and must fail there.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/io
out=$root/build/unit_io
seed=${SEED:-1}
mkdir -p "$out"

# Behavioural stand-in for the kit's clock gate: the latch is open while CLK
# is low, so an enable that changes after the rising edge cannot cut a pulse.
cat > "$out/sky130_fd_sc_hd__sdlclkp_4.sv" <<'CELL'
module sky130_fd_sc_hd__sdlclkp_4 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);
  logic enable_latch;
  always_latch begin
    if (!CLK)
      enable_latch = GATE | SCE;
  end
  assign GCLK = CLK & enable_latch;
endmodule
CELL

# structural checks on one copy of the RTL
check_structure() {
  local rtl=$1 log=$2/structure.log
  mkdir -p "$2"
  verilator --lint-only -Wall "$rtl/rdn_inverse.sv" > "$log" 2>&1 || { cat "$log"; return 1; }
  # The address bits 1:0 and the upper write lanes are unused by design.
  verilator --lint-only -Wall -Wno-UNUSEDSIGNAL "$out/sky130_fd_sc_hd__sdlclkp_4.sv" "$rtl/rdn_clock_gate.sv" \
    "$rtl/rdn_reset_sync.sv" "$rtl/rdn_regs.sv" --top-module rdn_regs >> "$log" 2>&1 || { cat "$log"; return 1; }
  # No combinational path from an AXI4-Lite input to an AXI4-Lite output
  # (8 outputs, 9 inputs), and no latch or asynchronous reset.
  yosys -q -l "$2/yosys_regs.log" -p "
    read_verilog -sv -lib $out/sky130_fd_sc_hd__sdlclkp_4.sv
    read_slang $rtl/rdn_clock_gate.sv $rtl/rdn_reset_sync.sv $rtl/rdn_regs.sv
    hierarchy -check -top rdn_regs
    proc
    flatten
    opt_clean
    select -assert-count 8 o:s_axil_*
    select -assert-count 9 i:s_axil_*
    select -assert-none i:s_axil_* %coe* o:s_axil_* %i
    select -assert-none t:\$adff t:\$adffe t:\$aldff t:\$dlatch t:\$sr %u %u %u %u
    select -assert-count 2 t:sky130_fd_sc_hd__sdlclkp_4
  " >> "$log" 2>&1 || { tail -5 "$log"; return 1; }
  yosys -q -l "$2/yosys_inverse.log" -p "
    read_slang $rtl/rdn_inverse.sv
    hierarchy -check -top rdn_inverse
    proc
    opt_clean
    select -assert-none t:\$adff t:\$adffe t:\$aldff t:\$dlatch t:\$sr %u %u %u %u
  " >> "$log" 2>&1 || { tail -5 "$log"; return 1; }
}

# build and run one bench, last line must be UNIT PASS
run_bench() {
  local name=$1 work=$2
  shift 2
  mkdir -p "$work"
  verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique \
    --top-module "${name}_tb" -Mdir "$work/obj" "$@" "$here/${name}_tb.sv" > "$work/build.log" 2>&1 \
    || { tail -20 "$work/build.log"; return 1; }
  "$work/obj/V${name}_tb" +seed="$seed" +verilator+seed+"$seed" +verilator+rand+reset+2 > "$work/run.log" 2>&1 || true
  [ "$(grep -v "^- " "$work/run.log" | tail -n 1)" = "UNIT PASS" ]
}

# run the stages named in $3 (structure, regs, inverse) on one copy of the RTL
run_stages() {
  local rtl=$1 work=$2 stage
  for stage in $3; do
    case $stage in
      structure)
        check_structure "$rtl" "$work" || { echo "structure: FAIL"; return 1; }
        echo "structure: pass" ;;
      regs)
        if run_bench rdn_regs "$work/regs" "$out/sky130_fd_sc_hd__sdlclkp_4.sv" \
             "$rtl/rdn_clock_gate.sv" "$rtl/rdn_reset_sync.sv" "$rtl/rdn_regs.sv"; then
          grep -E '^(handshake|axil_rst_n|readies|writes|clears|STATUS)' "$work/regs/run.log"
          echo "rdn_regs: pass"
        else
          grep -E 'ERROR|FAIL' "$work/regs/run.log" | head -5 || true
          echo "rdn_regs: FAIL"
          return 1
        fi ;;
      inverse)
        if run_bench rdn_inverse "$work/inverse" "$rtl/rdn_inverse.sv"; then
          grep -E '^(latency|stall|beats|overflows|saturated)' "$work/inverse/run.log"
          echo "rdn_inverse: pass"
        else
          grep -E 'ERROR|FAIL' "$work/inverse/run.log" | head -5 || true
          echo "rdn_inverse: FAIL"
          return 1
        fi ;;
    esac
  done
}

if [ "${1:-}" != "--selftest" ]; then
  run_stages "$root/rtl" "$out" "structure regs inverse"
  exit
fi

# Each broken copy changes one rule, and the named stage must fail on it.
# Where a sixth argument is given, the bench log must also match it, so
# that the failure is known to come from that check.
selftest() {
  local label=$1 stage=$2 file=$3 from=$4 to=$5 evidence=${6:-}
  local bad=$out/bad/$label
  rm -rf "$bad/rtl"
  mkdir -p "$bad/rtl"
  cp "$root"/rtl/rdn_clock_gate.sv "$root"/rtl/rdn_reset_sync.sv "$root"/rtl/rdn_regs.sv "$root"/rtl/rdn_inverse.sv "$bad/rtl"/
  grep -qF -- "$from" "$bad/rtl/$file" || { echo "selftest $label: pattern not found"; return 1; }
  python3 - "$bad/rtl/$file" "$from" "$to" <<'PY'
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
open(path, "w").write(text.replace(old, new, 1))
PY
  run_stages "$bad/rtl" "$bad" "$stage" > "$bad/result.log" 2>&1 || true
  if ! grep -q ": FAIL" "$bad/result.log"; then
    echo "selftest $label: not caught"
    return 1
  elif [ -z "$evidence" ]; then
    echo "selftest $label: caught by $stage"
  elif grep -qE -- "$evidence" "$bad/$stage/run.log"; then
    echo "selftest $label: caught by $stage, log matches \"$evidence\""
  else
    echo "selftest $label: caught by $stage, but not by the expected check"
    return 1
  fi
}

status=0
selftest comb_ready structure rdn_regs.sv "assign s_axil_arready = read_ready & !axil_reset;" \
  "assign s_axil_arready = read_ready & !axil_reset | s_axil_arvalid & s_axil_rready;" || status=1
selftest async_reset structure rdn_inverse.sv "always_ff @(posedge clk) begin
    if (reset) begin
      discarding" "always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      discarding" || status=1
ready_edges="readies checked at [0-9]+ axil_clk edges from the third after a fall, high at [1-9]"
valid_checks="bvalid and rvalid checked at [0-9]+ clk edges and [0-9]+ axil_clk edges, high at [1-9]"
selftest no_ready_mask regs rdn_regs.sv "assign s_axil_awready = write_ready & !axil_reset;
  assign s_axil_wready  = write_ready & !axil_reset;" "assign s_axil_awready = write_ready;
  assign s_axil_wready  = write_ready;" "$ready_edges" || status=1
selftest no_read_mask regs rdn_regs.sv "assign s_axil_arready = read_ready & !axil_reset;" \
  "assign s_axil_arready = read_ready;" "$ready_edges" || status=1
selftest late_ready_mask regs rdn_regs.sv "assign s_axil_awready = write_ready & !axil_reset;
  assign s_axil_wready  = write_ready & !axil_reset;" "logic axil_reset_late;
  always_ff @(posedge axil_clk)
    axil_reset_late <= axil_reset;
  assign s_axil_awready = write_ready & !axil_reset_late;
  assign s_axil_wready  = write_ready & !axil_reset_late;" "$ready_edges" || status=1
selftest pin_readies regs rdn_regs.sv "assign s_axil_awready = write_ready & !axil_reset;
  assign s_axil_wready  = write_ready & !axil_reset;" "assign s_axil_awready = write_ready & !axil_reset & axil_rst_n;
  assign s_axil_wready  = write_ready & !axil_reset & axil_rst_n;" "awready 0, expected 1" || status=1
selftest no_pin_bvalid regs rdn_regs.sv "assign s_axil_bvalid  = write_response & axil_rst_n;" \
  "assign s_axil_bvalid  = write_response;" "$valid_checks" || status=1
selftest no_pin_rvalid regs rdn_regs.sv "assign s_axil_rvalid  = read_response & axil_rst_n;" \
  "assign s_axil_rvalid  = read_response;" "$valid_checks" || status=1
selftest clear_both_cycles regs rdn_regs.sv "(status_clear & {5{axil_edge}})" "status_clear" || status=1
selftest clear_wins regs rdn_regs.sv "(status_sticky & ~(status_clear & {5{axil_edge}})) | status_events" \
  "(status_sticky | status_events) & ~(status_clear & {5{axil_edge}})" || status=1
selftest read_after_write regs rdn_regs.sv "WORD_LINE_PERIOD: read_word[11:0]  = line_period_live;" \
  "WORD_LINE_PERIOD: read_word[11:0]  = write_fire ? s_axil_wdata[11:0] : line_period_live;" || status=1
selftest strobe regs rdn_regs.sv "{8{s_axil_wstrb[1]}}, {8{s_axil_wstrb[0]}}" "{8{s_axil_wstrb[0]}}, {8{s_axil_wstrb[0]}}" || status=1
selftest shadow_free regs rdn_regs.sv ".enable   (frame_start | core_reset)," ".enable   (1'b1)," || status=1
selftest status_in_reset regs rdn_regs.sv "assign status_word = core_reset ? 32'd0 :" "assign status_word = 1'b0 ? 32'd0 :" || status=1
selftest unmapped regs rdn_regs.sv "WORD_PARAMS:      read_word[3:0]   = REFRESH_CODE;" \
  "WORD_PARAMS, 6'h0E: read_word[3:0] = REFRESH_CODE;" || status=1
selftest pending_response regs rdn_regs.sv "& !write_ready & !write_response;" "& !write_ready;" || status=1
selftest saturate inverse rdn_inverse.sv "pixel = 12'd4095;" "pixel = sum[11:0];" || status=1
selftest room inverse rdn_inverse.sv "assign room       = fifo_level <= 5'd17;" "assign room       = fifo_level <= 5'd18;" || status=1
selftest room_of_16 inverse rdn_inverse.sv "assign room       = fifo_level <= 5'd17;" "assign room       = fifo_level <= 5'd14;" || status=1
selftest read_counts inverse rdn_inverse.sv "assign room       = fifo_level <= 5'd17;" \
  "assign room       = fifo_level - {4'd0, m_axis_tvalid & m_axis_tready} <= 5'd17;" || status=1
selftest forced_last inverse rdn_inverse.sv "beat_last | overflow" "beat_last" || status=1
selftest resume inverse rdn_inverse.sv "(beat_user & room)" "beat_user" || status=1
selftest unstable inverse rdn_inverse.sv "assign advance     = !m_axis_tvalid | m_axis_tready;" \
  "assign advance     = !m_axis_tvalid | m_axis_tready | queue_empty;" || status=1
selftest latency inverse rdn_inverse.sv "      beat_valid <= in_valid;" "      beat_valid <= in_valid & beat_valid;" || status=1
if [ $status -eq 0 ]; then
  echo "selftest: every break caught"
else
  echo "selftest: FAIL"
fi
exit $status
