#!/usr/bin/env bash
# Four-state reset check of elda_rtu under Icarus

set -u
cd "$(dirname "$0")/.."

build=${XCHECK_BUILD:-build/xcheck}
rtl=${XCHECK_RTL:-rtl}
time_limit=${XCHECK_TIMEOUT:-120}
passed=0
failed=0
start=$(date +%s)

pass() {
  echo "PASS $1"
  passed=$((passed + 1))
}

fail() {
  echo "FAIL $1"
  failed=$((failed + 1))
}

finish() {
  echo "run time $(( $(date +%s) - start )) s"
  echo "$passed passed, $failed failed"
  if [ "$failed" -ne 0 ] || [ "$passed" -eq 0 ]; then
    exit 1
  fi
  exit 0
}

# find the tools
for tool in iverilog vvp timeout; do
  if ! command -v "$tool" > /dev/null; then
    fail "$tool not found"
    finish
  fi
done

# Collect the sources. Icarus needs a package before its first user, so
# elda_pkg comes first, then every other package, then the modules.
if [ ! -f "$rtl/elda_pkg.sv" ]; then
  fail "$rtl/elda_pkg.sv missing"
  finish
fi
sources=("$rtl/elda_pkg.sv")
for file in $(grep -l "^package " "$rtl"/*.sv | sort); do
  if [ "$file" != "$rtl/elda_pkg.sv" ]; then
    sources+=("$file")
  fi
done
for file in $(grep -L "^package " "$rtl"/*.sv | sort); do
  sources+=("$file")
done
sources+=(tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv tb/models/ICGx1_ASAP7_75t_L.sv)
sources+=(tb/elda_reset_x_tb.sv)
for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    fail "$file missing"
    finish
  fi
done

# Build. Icarus reports a construct that it cannot simulate as "sorry", and
# that fails the check like an error. The one exception makes an always_comb
# sensitive to a whole vector instead of a constant part select, which costs
# run time but does not change results.
mkdir -p "$build"
image=$build/elda_reset_x_tb.vvp
rm -f "$image"
echo "building $image from ${#sources[@]} files"
iverilog -g2012 -s elda_reset_x_tb -o "$image" "${sources[@]}" > "$build/iverilog.log" 2>&1
status=$?
harmless="sorry: constant selects in always_\* processes are not fully supported"
unsupported=$(grep -i "sorry" "$build/iverilog.log" | grep -cv "$harmless")
if [ "$status" -ne 0 ] || [ ! -f "$image" ] || [ "$unsupported" -ne 0 ]; then
  grep -i "error\|sorry" "$build/iverilog.log" | grep -v "$harmless" | sort | uniq -c | head -20
  fail "iverilog -g2012 build (exit $status, log $build/iverilog.log)"
  finish
fi
warnings=$(grep -ci "warning" "$build/iverilog.log")
selects=$(grep -c "$harmless" "$build/iverilog.log")
pass "iverilog -g2012 build ($warnings warnings, $selects whole-vector sensitivities, log $build/iverilog.log)"

# run from the project root and count the checks
echo "running vvp, time limit $time_limit s"
timeout "$time_limit" vvp -n "$image" 2>&1 | tee "$build/run.log"
status=${PIPESTATUS[0]}
plan=$(sed -n 's/^XCHECK PLAN \([0-9]*\)$/\1/p' "$build/run.log")
check_passes=$(grep -c "^CHECK PASS" "$build/run.log")
check_failures=$(grep -c "^CHECK FAIL" "$build/run.log")
passed=$((passed + check_passes))
failed=$((failed + check_failures))

if [ "$status" -eq 124 ]; then
  fail "vvp timed out after $time_limit s"
elif [ "$status" -ne 0 ]; then
  fail "vvp exit status $status"
elif ! grep -q "^XCHECK END" "$build/run.log"; then
  fail "simulation ended early"
elif [ -z "$plan" ] || [ $((check_passes + check_failures)) -ne "$plan" ]; then
  fail "ran $((check_passes + check_failures)) of ${plan:-?} planned checks"
else
  pass "simulation complete, $plan checks"
fi
finish
