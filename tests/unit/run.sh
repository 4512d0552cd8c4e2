#!/bin/sh
# Builds and runs one unit test in Verilator: tests/unit/run.sh ahb_regs|tap|bist
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
name=$1
# the register slave and the TAP hold constants of the level, so they run at three and four lanes
lanes=""
case "$name" in
  ahb_regs)
    sources="rtl/ahb_regs.sv rtl/reset_sync.sv rtl/sync_2ff.sv"
    lanes="3 4"
    ;;
  tap)
    sources="rtl/tap.sv rtl/sync_2ff.sv"
    lanes="3 4"
    ;;
  bist)
    sources="rtl/bist.sv rtl/bank.sv rtl/sync_2ff.sv tb/fakeram7_64x256.sv"
    # one bank with a stuck bit, the other eleven fault-free
    RUN_ARGS=${RUN_ARGS-"+ram_fault=gen_bank[7].u_bank.u_ram +fault_bank=7"}
    ;;
  *) echo "usage: $0 ahb_regs|tap|bist" >&2; exit 2 ;;
esac
bench=${BENCH:-tests/unit/${name}_tb.sv}
cd "$root"

run() {
  out=$1
  shift
  mkdir -p "$out"
  verilator --binary --timing --build-jobs 4 -Wall -Wno-fatal -Wno-DECLFILENAME "$@" \
    --top-module "${name}_tb" -Mdir "$out/obj" "$bench" $sources > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }
  "$out/obj/V${name}_tb" $RUN_ARGS | tee "$out/run.log"
  grep -q "^[0-9]* passed, 0 failed$" "$out/run.log"
}

if [ -z "$lanes" ]; then
  run "$root/build/unit/$name"
fi
for count in $lanes; do
  echo "$name at $count lanes"
  run "$root/build/unit/$name/lanes$count" "-GLANES=$count"
done
