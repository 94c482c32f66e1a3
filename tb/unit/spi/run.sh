#!/usr/bin/env bash
# ============================================================================
# run.sh : ADC SPI controller unit test under Icarus
# ============================================================================
# usage: tb/unit/spi/run.sh
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$root/build/spi/unit
rm -rf "$out"
mkdir -p "$out"
cp "$root/tests/cases/capture_stimulus.hex" "$out/"

# The controller runs at the SPI clock of the design (half period 8) and at
# the fastest one (half period 1), where MISO has the least setup.
status=0
for half in 1 8; do
    iverilog -g2012 -Wall -Wno-timescale -Wno-implicit-dimensions -s tb_spi -P tb_spi.HALF_PERIOD=$half \
        -o "$out/tb_spi_$half.vvp" \
        "$root/rtl/common/cdc_sync2.v" "$root/rtl/common/cdc_handshake_bus.v" \
        "$root/rtl/proto/adc_spi.v" "$root/rtl/proto/adc_spi_registers.v" \
        "$root/sim/ecp5/OFS1P3DX.v" "$root/sim/ecp5/OFS1P3BX.v" "$root/sim/ecp5/IFS1P3DX.v" \
        "$root/sim/ecp5/OB.v" "$root/sim/ecp5/IB.v" \
        "$root/tb/adc_model.v" "$root/tb/spi_monitor.v" "$here/tb_spi.v" > "$out/iverilog_$half.log" 2>&1 \
        || { cat "$out/iverilog_$half.log"; exit 1; }
    (cd "$out" && vvp -n "tb_spi_$half.vvp" +spi_expect="$root/tests/cases/spi/spi_words") > "$out/sim_$half.log" 2>&1 || true
    grep -E "^(FAIL|tb_spi|tb:|spi_monitor: FAIL)" "$out/sim_$half.log" || true
    if grep -q "^tb_spi: testbench checks passed" "$out/sim_$half.log"; then
        echo "pass  half period $half"
    else
        echo "FAIL  half period $half ($out/sim_$half.log)"
        status=1
    fi
done
# The word list must catch one changed word.
sed 's/^A      3      250040  0000$/A      3      250010  0000/' "$root/tests/cases/spi/spi_words" > "$out/spi_words_bad"
cmp -s "$root/tests/cases/spi/spi_words" "$out/spi_words_bad" && { echo "FAIL  no word changed in the bad list"; exit 1; }
(cd "$out" && vvp -n tb_spi_1.vvp +spi_expect="$out/spi_words_bad") > "$out/sim_bad.log" 2>&1 || true
if grep -q "^spi_monitor: FAIL word 14 of ADC A" "$out/sim_bad.log" && ! grep -q "checks passed" "$out/sim_bad.log" \
        && grep -q "spi_monitor: 1 failures" "$out/sim_bad.log"; then
    echo "pass  a changed word in the list fails the run"
else
    echo "FAIL  a changed word in the list was not caught ($out/sim_bad.log)"
    status=1
fi
exit $status
