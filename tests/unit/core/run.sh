#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/core
build=${CORE_BUILD:-$root/build/core}
jobs=${CORE_JOBS:-2}
mkdir -p "$build"

# PROGRAMS
assemble() {
  local name=$1
  riscv64-unknown-elf-as -march=rv32i -mabi=ilp32 -I "$here" -o "$build/$name.o" "$here/$name.s"
  riscv64-unknown-elf-ld -m elf32lriscv -T "$here/link.ld" -o "$build/$name.elf" "$build/$name.o"
  for section in text data; do
    riscv64-unknown-elf-objcopy -O binary -j ".$section" "$build/$name.elf" "$build/$name.$section.bin"
    truncate -s %8 "$build/$name.$section.bin"
    if [ ! -s "$build/$name.$section.bin" ]; then
      truncate -s 8 "$build/$name.$section.bin"
    fi
    # link.ld places the data at 0x1400, dmem word 0x80
    if [ "$section" = data ]; then
      echo "@80" > "$build/$name.$section.hex"
    else
      echo "@0" > "$build/$name.$section.hex"
    fi
    od -An -v -tx8 "$build/$name.$section.bin" | tr -s ' ' '\n' | sed '/^$/d' >> "$build/$name.$section.hex"
  done
}

programs="${PROGRAMS:-alu branch memory loops custom halt restart}"
for program in $programs; do
  assemble "$program"
done

# TESTBENCH
rtl="isp_pkg isp_clock_gate isp_core_adder isp_core_alu isp_core_regfile isp_core_decode isp_core_hwloop isp_core"
sources=()
for module in $rtl; do
  sources+=("$root/rtl/$module.sv")
done
verilator --binary --timing -j "$jobs" --top-module isp_core_tb -Wno-fatal \
  --Mdir "$build/obj" "${sources[@]}" "$root/tests/unit/compute/sg13g2_slgcp_1.sv" "$here/isp_core_tb.sv" > "$build/verilator.log" 2>&1 \
  || { cat "$build/verilator.log"; echo "0 passed, 1 failed"; exit 1; }

# CASES
random="+stall_pct=20 +host_pct=30 +busy_pct=10 +hold_pct=25"
cases=()
for program in alu branch memory loops custom; do
  cases+=("$program|")
  cases+=("$program|$random +seed=11")
  cases+=("$program|$random +seed=12")
done
cases+=("loops|+stall_pct=20 +host_pct=30 +busy_pct=10 +seed=13")
cases+=("custom|+stall_pct=40 +hold_pct=50 +busy_pct=30 +seed=14")
cases+=("halt|")
cases+=("halt|$random +restart_stalled=1 +seed=21")
cases+=("restart|+restart_at=300")
cases+=("restart|$random +restart_at=500 +restart_stalled=1 +seed=31")

passed=0
failed=0
for entry in "${cases[@]}"; do
  program=${entry%%|*}
  options=${entry#*|}
  log="$build/$program.$(echo "$options" | tr -c 'a-z0-9' '_').log"
  # shellcheck disable=SC2086
  if timeout 60 "$build/obj/Visp_core_tb" "+imem=$build/$program.text.hex" "+dmem=$build/$program.data.hex" \
       $options > "$log" 2>&1 && grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    echo "PASS $program $options"
  else
    failed=$((failed + 1))
    echo "FAIL $program $options (see $log)"
    grep 'BENCH FAIL' "$log" | head -5 || true
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
