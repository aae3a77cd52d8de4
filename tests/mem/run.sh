#!/usr/bin/env bash
# Memory and MBIST tests

set -u
cd "$(dirname "$0")/../.."

build=${MEM_BUILD_DIR:-$(mktemp -d)}
mkdir -p "$build"
kit=${FLOW_HOME:?FLOW_HOME must point at the OpenROAD flow}/platforms/asap7
cells="$kit/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $kit/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v $kit/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
liberty=$kit/lib/NLDM
passed=0
failed=0

pass() {
  echo "PASS $1"
  passed=$((passed + 1))
}

fail() {
  echo "FAIL $1"
  failed=$((failed + 1))
}

# Count the result lines of one log; a log without a RESULT line is a crash
expect_result() {
  local label=$1 log=$2 wanted=$3
  local result
  result=$(sed -n 's/^RESULT .* \(PASS\|FAIL\)$/\1/p' "$log")
  grep -E '^(PASS|FAIL) ' "$log" | sed 's/^/  /'
  if [ -z "$result" ]; then
    fail "$label: no result (see $log)"
  elif [ "$result" = "$wanted" ]; then
    pass "$label"
  else
    fail "$label: $result, expected $wanted"
  fi
}

echo "== lint"
echo '`verilator_config' > "$build/kit.vlt"
echo "lint_off -file \"$kit/*\"" >> "$build/kit.vlt"
for top in iowc_ram_256x128 iowc_ram_64x256 iowc_regfile_64x64 iowc_regfile_128x64 iowc_mbist_engine \
           iowc_sync iowc_reset_sync iowc_clock_gate iowc_clock_mux; do
  # shellcheck disable=SC2086
  if verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module $top "$build/kit.vlt" \
       rtl/common/*.sv rtl/mem/*.sv tb/macros/*.sv $cells > "$build/lint_$top.log" 2>&1; then
    pass "lint $top"
  else
    grep -E '^%' "$build/lint_$top.log" | head -5
    fail "lint $top"
  fi
done

echo "== yosys read"
macros="-lib $liberty/fakeram_256x128.lib $liberty/fakeram7_64x256.lib $liberty/fakeregfile_64x64.lib $liberty/fakeregfile_128x64.lib"
kit_cells="-lib $liberty/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $liberty/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz $liberty/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz"
for top in iowc_ram_256x128 iowc_ram_64x256 iowc_regfile_64x64 iowc_regfile_128x64 iowc_mbist_engine \
           iowc_sync iowc_reset_sync iowc_clock_gate iowc_clock_mux; do
  if yosys -p "read_liberty $macros; read_liberty $kit_cells; read_slang $(echo rtl/common/*.sv rtl/mem/*.sv); hierarchy -top $top; synth -flatten; stat" \
       > "$build/yosys_$top.log" 2>&1; then
    pass "yosys $top ($(grep -E '^ +[0-9]+ cells$' "$build/yosys_$top.log" | tail -1 | awk '{print $1}') cells)"
  else
    grep -iE 'error' "$build/yosys_$top.log" | head -5
    fail "yosys $top"
  fi
done

echo "== macro models"
if iverilog -g2012 -o "$build/tb_macros" -s tb_macros tests/mem/tb_macros.sv tests/mem/ram_model_check.sv \
     tests/mem/regfile_model_check.sv tb/macros/*.sv > "$build/tb_macros.build" 2>&1; then
  vvp -n "$build/tb_macros" > "$build/tb_macros.log" 2>&1
  cat "$build/tb_macros.log" | grep -E '^  '
  for model in fakeram_256x128 fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64; do
    if grep -q "^PASS model $model$" "$build/tb_macros.log"; then
      pass "model $model"
    else
      fail "model $model"
    fi
  done
else
  cat "$build/tb_macros.build"
  fail "model testbench build"
fi

# Show that the model check sees one wrong read in every model
if iverilog -g2012 -o "$build/tb_macros_faulty" -s tb_macros tests/mem/tb_macros.sv tests/mem/ram_model_check.sv \
     tests/mem/regfile_model_check.sv tests/mem/faulty/*.sv > "$build/tb_macros_faulty.build" 2>&1; then
  vvp -n "$build/tb_macros_faulty" +flip_read=3 +flip_bit=0 > "$build/tb_macros_faulty.log" 2>&1
  if [ "$(grep -c '^FAIL model ' "$build/tb_macros_faulty.log")" = 4 ]; then
    pass "model check flags one flipped read in each faulty model"
  else
    fail "model check missed a flipped read"
  fi
else
  cat "$build/tb_macros_faulty.build"
  fail "faulty model testbench build"
fi

echo "== LEF pins"
if python3 tests/mem/lef_pins.py --lef-dir "$kit/lef" tb/macros/*.sv > "$build/lef.log" 2>&1; then
  grep -E '^(PASS|FAIL)' "$build/lef.log" | sed 's/^/  /'
  pass "LEF pins of every model"
else
  cat "$build/lef.log"
  fail "LEF pins of every model"
fi

# Show that a renamed port and a wrong width are caught
sed 's/\bce_in\b/cen_in/' tb/macros/fakeram_256x128.sv > "$build/fakeram_256x128.sv"
sed 's/\[6:0\]  raddr_in/[5:0]  raddr_in/' tb/macros/fakeregfile_128x64.sv > "$build/fakeregfile_128x64.sv"
python3 tests/mem/lef_pins.py --lef-dir "$kit/lef" "$build/fakeram_256x128.sv" "$build/fakeregfile_128x64.sv" \
  > "$build/lef_bad.log" 2>&1
grep -E '^FAIL' "$build/lef_bad.log" | sed 's/^/  /'
if grep -q 'cen_in' "$build/lef_bad.log" && grep -q 'raddr_in' "$build/lef_bad.log" &&
   grep -q '^0 passed, 2 failed' "$build/lef_bad.log"; then
  pass "LEF check flags a renamed port and a wrong width"
else
  fail "LEF check missed a renamed port or a wrong width"
fi

echo "== MBIST"
kinds=(iowc_ram_256x128 iowc_ram_64x256 iowc_regfile_64x64 iowc_regfile_128x64)
for kind in 0 1 2 3; do
  iverilog -g2012 -P tb_mbist.KIND=$kind -o "$build/tb_mbist_$kind" -s tb_mbist tests/mem/tb_mbist.sv \
    rtl/mem/*.sv tb/macros/*.sv > "$build/tb_mbist_$kind.build" 2>&1 || cat "$build/tb_mbist_$kind.build"
  iverilog -g2012 -P tb_mbist.KIND=$kind -o "$build/tb_mbist_faulty_$kind" -s tb_mbist tests/mem/tb_mbist.sv \
    rtl/mem/*.sv tests/mem/faulty/*.sv > "$build/tb_mbist_faulty_$kind.build" 2>&1 || cat "$build/tb_mbist_faulty_$kind.build"
done

# Run one case: label, kind, faulty or clean model, wanted result, plusargs
run_mbist() {
  local label=$1 kind=$2 model=$3 wanted=$4
  shift 4
  local image=$build/tb_mbist_$kind
  [ "$model" = faulty ] && image=$build/tb_mbist_faulty_$kind
  echo "-- ${kinds[$kind]} $label"
  vvp -n "$image" "$@" > "$build/mbist_${kind}_${label// /_}.log" 2>&1
  expect_result "${kinds[$kind]} $label" "$build/mbist_${kind}_${label// /_}.log" "$wanted"
}

# Clean macros pass in 13,316 cycles
for kind in 0 1 2 3; do
  run_mbist "clean" $kind clean PASS
done

# Stuck-at-1 cell: first seen by the r0 of March C- element 1
run_mbist "stuck-at-1" 0 faulty PASS +stuck_address=37 +stuck_bit=21 +stuck_value=1 \
  +fail_address=37 +fail_bit=21 +fail_background=0 +fail_invert=0
run_mbist "stuck-at-1" 1 faulty PASS +stuck_address=50 +stuck_bit=200 +stuck_value=1 \
  +fail_address=50 +fail_bit=200 +fail_background=0 +fail_invert=0
run_mbist "stuck-at-1" 2 faulty PASS +stuck_address=63 +stuck_bit=0 +stuck_value=1 \
  +fail_address=63 +fail_bit=0 +fail_background=0 +fail_invert=0
run_mbist "stuck-at-1" 3 faulty PASS +stuck_address=127 +stuck_bit=63 +stuck_value=1 \
  +fail_address=127 +fail_bit=63 +fail_background=0 +fail_invert=0

# Stuck-at-0 cell: first seen by the r1 of March C- element 2
run_mbist "stuck-at-0" 3 faulty PASS +stuck_address=100 +stuck_bit=40 +stuck_value=0 \
  +fail_address=100 +fail_bit=40 +fail_background=0 +fail_invert=1

# One wrong read inside the back-to-back r0 of March C- element 5 must not be overwritten by the next read
run_mbist "back-to-back read" 0 faulty PASS +flip_read=1124 +flip_bit=77 \
  +fail_address=100 +fail_bit=77 +fail_background=0 +fail_invert=0
run_mbist "back-to-back read" 1 faulty PASS +flip_read=266 +flip_bit=255 \
  +fail_address=10 +fail_bit=255 +fail_background=0 +fail_invert=0
run_mbist "back-to-back read" 2 faulty PASS +flip_read=266 +flip_bit=5 \
  +fail_address=10 +fail_bit=5 +fail_background=0 +fail_invert=0
run_mbist "back-to-back read" 3 faulty PASS +flip_read=522 +flip_bit=33 \
  +fail_address=10 +fail_bit=33 +fail_background=0 +fail_invert=0

# One wrong read on a stripe background
run_mbist "stripe 5 read" 0 faulty PASS +flip_read=4664 +flip_bit=90 \
  +fail_address=199 +fail_bit=90 +fail_background=5 +fail_invert=1
run_mbist "stripe 7 read" 1 faulty PASS +flip_read=1505 +flip_bit=200 \
  +fail_address=33 +fail_bit=200 +fail_background=7 +fail_invert=0
run_mbist "stripe 5 read" 2 faulty PASS +flip_read=1172 +flip_bit=17 \
  +fail_address=43 +fail_bit=17 +fail_background=5 +fail_invert=1

# The very last read of the run must reach the fail flag by the time done rises
run_mbist "last read" 0 faulty PASS +flip_read=6655 +flip_bit=127 \
  +fail_address=255 +fail_bit=127 +fail_background=7 +fail_invert=0

# Show that the checks fail on a bad input
run_mbist "stuck cell with a clean expectation" 0 faulty FAIL +stuck_address=37 +stuck_bit=21 +stuck_value=1
run_mbist "wrong cycle count expectation" 2 clean FAIL +expect_cycles=13315
run_mbist "wrong fail address expectation" 3 faulty FAIL +stuck_address=127 +stuck_bit=63 +stuck_value=1 \
  +fail_address=126 +fail_bit=63 +fail_background=0 +fail_invert=0
run_mbist "wrong fail data expectation" 1 faulty FAIL +stuck_address=50 +stuck_bit=200 +stuck_value=1 \
  +fail_address=50 +fail_bit=201 +fail_background=0 +fail_invert=0

echo "== common cells"
# shellcheck disable=SC2086
if iverilog -g2012 -o "$build/tb_common" -s tb_common tests/mem/tb_common.sv rtl/common/*.sv $cells \
     > "$build/tb_common.build" 2>&1; then
  vvp -n "$build/tb_common" > "$build/tb_common.log" 2>&1
  expect_result "common cells" "$build/tb_common.log" PASS
else
  grep -v sorry "$build/tb_common.build"
  fail "common cell testbench build"
fi

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
