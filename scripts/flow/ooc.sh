#!/bin/bash
# Out-of-context timing of single units: ooc.sh OUTDIR [UNIT...]
set -uo pipefail
out=${1:-build/ooc}
shift || true
units=("$@")
[ ${#units[@]} -eq 0 ] && units=(tone_map align_merge sensor_rx tile_stats curve_builder lvds_tx capture_sdram qspi_port host_regs sensor_ctrl clk_monitor)
mkdir -p "$out"
export TMPDIR=/tmp

files_for() {
  case $1 in
    tone_map)      echo rtl/cdc_lib.sv rtl/tm_*.sv rtl/tone_map.sv ;;
    align_merge)   echo rtl/cdc_lib.sv rtl/am_*.sv rtl/align_merge.sv ;;
    sensor_rx)     echo rtl/cdc_lib.sv rtl/sensor_rx.sv ;;
    tile_stats)    echo rtl/cdc_lib.sv rtl/ts_*.sv rtl/tile_stats.sv ;;
    curve_builder) echo rtl/cdc_lib.sv rtl/cb_*.sv rtl/curve_builder.sv ;;
    lvds_tx)       echo rtl/cdc_lib.sv rtl/lvds_tx.sv ;;
    capture_sdram) echo rtl/cdc_lib.sv rtl/sd_*.sv rtl/sdram_ctrl.sv rtl/cap_*.sv rtl/capture_sdram.sv ;;
    qspi_port)     echo rtl/cdc_lib.sv rtl/qs_*.sv rtl/stream_fifo.sv rtl/qspi_port.sv ;;
    host_regs)     echo rtl/cdc_lib.sv rtl/host_regs.sv ;;
    sensor_ctrl)   echo rtl/cdc_lib.sv rtl/i2c_master.sv rtl/sensor_ctrl.sv ;;
    clk_monitor)   echo rtl/cdc_lib.sv rtl/clk_monitor.sv ;;
  esac
}

# Each clock a third above its target: clk_pix 105.6 -> 140, clk_word 132 -> 176, clk_tx 211.2 -> 282,
# clk_sdr 120 -> 160, qspi_sck 48 -> 64
clocks_for() {
  case $1 in
    sensor_rx)   echo "clk_word:176" ;;
    align_merge) echo "clk_word:176 clk_pix:140" ;;
    clk_monitor) echo "clk_word:176 clk_pix:140" ;;
    lvds_tx)     echo "clk_pix:140 clk_tx:282" ;;
    capture_sdram) echo "clk_pix:140 clk_sdr:160" ;;
    qspi_port)   echo "qspi_sck:64 clk_pix:140 clk_sdr:160" ;;
    *)           echo "clk_pix:140" ;;
  esac
}

status=0
for unit in "${units[@]}"; do
  files=$(ls $(files_for "$unit") 2>/dev/null | tr '\n' ' ')
  yosys -q -l "$out/$unit.yosys.log" -p "read_slang -D SYNTHESIS $files --top $unit; \
    synth_ecp5 -nowidelut -top $unit; setattr -unset syn_useioff t:TRELLIS_FF; write_json $out/$unit.json" || { echo "$unit: synthesis failed"; status=1; continue; }
  : > "$out/$unit.clocks.py"
  for pair in $(clocks_for "$unit"); do
    echo "ctx.addClock('${pair%%:*}', ${pair##*:})" >> "$out/$unit.clocks.py"
  done
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
    --json "$out/$unit.json" --pre-pack "$out/$unit.clocks.py" --placer static --seed 1 \
    --report "$out/$unit.report.json" --log "$out/$unit.nextpnr.log" >/dev/null 2>&1 || status=1
  python3 scripts/flow/report.py --ooc "$out" "$unit" || status=1
done
exit $status
