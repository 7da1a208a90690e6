# filefish-hdr build and test targets
#
# build/ may be a link to a cache folder. Every stage runs through
# scripts/flow/stage.py, which skips it when the content of its inputs and its
# command are unchanged.

SHELL    := /bin/bash
PYTHON   ?= python3
BUILD    ?= build
SEED     ?= 1
SEEDS    ?= 1 2 3 4
STAGE    := $(PYTHON) scripts/flow/stage.py
export TMPDIR := /tmp

DEVICE   := --85k --package CABGA756 --speed 8
LPF      := constraints/filefish.lpf
TOP      := filefish_top
CELLS    := $(shell yosys-config --datdir)/ecp5

RTL := rtl/cdc_lib.sv rtl/pipe_delay.sv rtl/clock_gen.sv rtl/clk_monitor.sv rtl/sensor_rx.sv \
       $(wildcard rtl/am_*.sv) rtl/align_merge.sv \
       $(wildcard rtl/tm_*.sv) rtl/tone_map.sv \
       $(wildcard rtl/ts_*.sv) rtl/tile_stats.sv \
       $(wildcard rtl/cb_*.sv) rtl/curve_builder.sv \
       rtl/host_regs.sv rtl/lvds_tx.sv \
       $(wildcard rtl/sd_*.sv) rtl/sdram_ctrl.sv $(wildcard rtl/cap_*.sv) rtl/capture_sdram.sv \
       $(wildcard rtl/qs_*.sv) rtl/stream_fifo.sv rtl/qspi_port.sv \
       rtl/i2c_master.sv rtl/sensor_ctrl.sv rtl/filefish_top.sv
GEN := $(wildcard rtl/gen/*.hex)

SHORT_PARAMS := -GWIDTH=256 -GHEIGHT=96 -GHTOTAL=400 -GVTOTAL=120 \
                -GTILES_X=8 -GTILES_Y=6 -GTILE_QX_LOG2=4 -GTILE_QY_LOG2=3

.PHONY: test tools lint model-test accuracy-short unit top-build top-sim top-sim-icarus top-sim-sync host-sim host-sim-capture host-sim-stream host-sim-ghost host-sim-ghost-resets host-sim-resets host-wide rst-n-10ms capture-full synth pack pin-check \
        pll-check io-timing flow-check mutants pnr pnr-seeds ooc full-sim full-dropout full-lock full-kswitch coverage netlist-smoke accuracy ghost-figures model clean

# CI entry point: the tool check first, then every check, eight at a time
CHECKS := lint model-test accuracy-short pin-check pll-check io-timing flow-check jobs-check unit top-sim top-sim-icarus top-sim-sync \
          host-sim-capture host-sim-stream host-sim-ghost host-sim-ghost-resets host-sim-resets pack mutants

test: tools
	$(MAKE) --no-print-directory -j8 --output-sync=target $(CHECKS)
	@echo "make test: all stages passed"

tools:
	@scripts/flow/check_tools.sh

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME lint.vlt \
	  rtl/sim/ecp5_prims.sv rtl/sim/io_prims.sv $(RTL) --top-module $(TOP)

model-test:
	$(PYTHON) -m unittest discover -s tests/model -t . -v

accuracy-short:
	$(PYTHON) model/run_accuracy.py --geometry short --frames 3 --out $(BUILD)/accuracy-short

unit: unit-rx unit-merge unit-pool unit-tone unit-builder unit-sdram unit-capture unit-host

unit-%:
	tests/unit/$*/run.sh

jobs-check:
	tests/lib/test_jobs.sh

# One short-geometry simulator for every Verilator case below, built by the
# smoke case before they start, so that parallel targets never build into the
# same folder at once
top-build:
	BUILD_DIR=$(abspath $(BUILD))/top-short tb/run_top.sh smoke

# Pixel-path cases with exposure control in the loop, and the four-state
# smoke run in Icarus
top-sim: top-build
	BUILD_DIR=$(abspath $(BUILD))/top-short tb/run_top.sh basic kswitch dropout dropout4 lock

top-sim-icarus:
	BUILD_DIR=$(abspath $(BUILD))/top-icarus tb/run_top.sh smoke --icarus

# Frame sync, moves and receiver counts; the last run plants a wrong
# frame-start move and a wrong RX_MOVES and must fail
top-sim-sync: top-build
	BUILD_DIR=$(abspath $(BUILD))/top-short tb/run_top.sh fsync fsync_jitter count_saturate move_relock
	! BUILD_DIR=$(abspath $(BUILD))/top-short tb/run_top.sh fsync -- +wrong_move=1 +host_fault=moves
	grep -q 'tb error ch0: .*frame 1 starts 4 words late' $(BUILD)/top-short/fsync_verilator.log
	grep -q 'tb error host: after the last frame start: RX_MOVES\[0\] reads 2, 3 expected' $(BUILD)/top-short/fsync_verilator.log

# Host port, capture, g tables, per-domain resets, receiver counts, write FIFO
# overflow and a refresh in the dummy clocks through the pins, also one forced
# at seven postponed; each run marked ! plants a fault (a wrong header, an
# unsynchronized sensor, a count never held, no starving reads, reads away
# from the refresh or from the forced one) and must fail
host-sim: host-sim-capture host-sim-stream host-sim-ghost host-sim-ghost-resets host-sim-resets

host-sim-capture: top-build
	BUILD_DIR=$(abspath $(BUILD))/top-short tb/run_top.sh capture capture_loss capture_reset gtable gtable_dropout freeze_read
	! BUILD_DIR=$(abspath $(BUILD))/top-short tb/run_top.sh capture -- +host_fault=header
	grep -q 'tb error host: first capture: slot 0 header' $(BUILD)/top-short/capture_verilator.log
	! BUILD_DIR=$(abspath $(BUILD))/top-short tb/run_top.sh freeze_read -- +host_fault=early
	grep -q 'tb error host: freeze read: slot [0-7] header' $(BUILD)/top-short/freeze_read_verilator.log

host-sim-stream: top-build
	BUILD_DIR=$(abspath $(BUILD))/top-short tb/run_top.sh capture_overflow stream_refresh stream_refresh_urgent
	! BUILD_DIR=$(abspath $(BUILD))/top-short tb/run_top.sh capture_overflow -- +host_fault=no_polls
	grep -q 'tb error host: 0 write FIFO overflows in sensor frame 2' $(BUILD)/top-short/capture_overflow_verilator.log
	! BUILD_DIR=$(abspath $(BUILD))/top-short tb/run_top.sh stream_refresh -- +host_fault=far
	grep -q 'tb error host: 0 stream reads met an AUTO REFRESH in their dummy clocks' $(BUILD)/top-short/stream_refresh_verilator.log
	! BUILD_DIR=$(abspath $(BUILD))/top-short tb/run_top.sh stream_refresh_urgent -- +host_fault=spaced
	grep -q 'tb error host: 0 stream reads met an AUTO REFRESH forced at priority 1' $(BUILD)/top-short/stream_refresh_urgent_verilator.log

host-sim-resets: top-build
	BUILD_DIR=$(abspath $(BUILD))/top-short tb/run_top.sh resets fsync_host rst_n_restart count_reset rst_n_1ms
	BUILD_DIR=$(abspath $(BUILD))/top-short tb/run_top.sh rst_n_stopped count_loss
	! BUILD_DIR=$(abspath $(BUILD))/top-short tb/run_top.sh fsync_host -- +fsync_ignore=2
	grep -q 'tb error: frame 0 starts spread over' $(BUILD)/top-short/fsync_host_verilator.log
	! BUILD_DIR=$(abspath $(BUILD))/top-short tb/run_top.sh count_reset -- +count_fault +host_fault=count
	grep -q 'tb error: rx_errors_pix\[1\] is 23130, which err_count has not held' $(BUILD)/top-short/count_reset_verilator.log
	grep -q 'tb error host: frame 0: RX_ERRORS\[2\] reads 6, 7 expected' $(BUILD)/top-short/count_reset_verilator.log

# Ghost rejection through the pins: motion with GHOST_COUNT, an N table load,
# a dropout, and rst_n and a channel reset in the middle of a load; each run
# marked ! plants a fault and must fail
host-sim-ghost: top-build
	BUILD_DIR=$(abspath $(BUILD))/top-short tb/run_top.sh ghost_motion ntable ghost_dropout
	! BUILD_DIR=$(abspath $(BUILD))/top-short tb/run_top.sh ghost_motion -- +host_fault=ghost_count
	grep -q 'tb error host: sensor frame 1 of channel 0: GHOST_COUNT\[0\] reads [0-9]*, [0-9]* expected' $(BUILD)/top-short/ghost_motion_verilator.log
	! BUILD_DIR=$(abspath $(BUILD))/top-short tb/run_top.sh ntable -- +host_fault=n_table
	grep -q 'tb error ch2: frame 3 line [0-9]* is not flagged blank and [0-9]* pixels differ' $(BUILD)/top-short/ntable_verilator.log
	! BUILD_DIR=$(abspath $(BUILD))/top-short tb/run_top.sh ghost_dropout -- +host_fault=count_kept
	grep -q 'tb error host: during the outage: GHOST_COUNT\[1\] reads 0, [0-9]* expected' $(BUILD)/top-short/ghost_dropout_verilator.log

host-sim-ghost-resets: top-build
	BUILD_DIR=$(abspath $(BUILD))/top-short tb/run_top.sh ntable_rst_n ntable_rst_chan
	! BUILD_DIR=$(abspath $(BUILD))/top-short tb/run_top.sh ntable_rst_n -- +host_fault=no_reload
	grep -q 'tb error host: after the commit: N_CTRL\[2\]: register 0x1a8 reads 00000001, expected 00000003' $(BUILD)/top-short/ntable_rst_n_verilator.log
	! BUILD_DIR=$(abspath $(BUILD))/top-short tb/run_top.sh ntable_rst_chan -- +host_fault=no_reload
	grep -q 'tb error host: after the commit: N_CTRL\[1\]: register 0x198 reads 00000001, expected 00000003' $(BUILD)/top-short/ntable_rst_chan_verilator.log

# rst_n held for 10 ms in a capture run, outside CI
rst-n-10ms:
	BUILD_DIR=$(abspath $(BUILD))/top-short tb/run_top.sh rst_n_10ms

# Host cases at full line length (2048 x 96, line 2200), outside CI (about 21 minutes)
host-wide:
	BUILD_DIR=$(abspath $(BUILD))/host-wide tb/run_top.sh capture_wide gtable_wide resets_wide

# Whole-design synthesis
# Every unit instantiated in the top level keeps its own hierarchy, so Yosys
# merges no logic between channels and every cell name starts with its unit,
# which the floorplan's logic regions rely on. read_slang names each module
# after its instance, so no two instances share a module.
$(BUILD)/synth:
	mkdir -p $@

synth: | $(BUILD)/synth
	$(STAGE) synth --inputs $(RTL) $(GEN) --outputs $(BUILD)/synth/$(TOP).json -- \
	  yosys -q -l $(BUILD)/synth/yosys.log -p "read_verilog -lib +/ecp5/cells_sim.v; \
	    read_slang --keep-hierarchy -D SYNTHESIS -v $(CELLS)/cells_bb.v $(RTL) --top $(TOP); \
	    hierarchy -top $(TOP); \
	    setattr -set keep_hierarchy 1 $(TOP)/t:*\$$$(TOP).*; \
	    synth_ecp5 -nowidelut -top $(TOP) -json $(BUILD)/synth/$(TOP).json; \
	    tee -o $(BUILD)/synth/stat.txt stat"

pack: synth
	$(STAGE) pack --inputs $(BUILD)/synth/$(TOP).json $(LPF) --outputs $(BUILD)/synth/pack.log -- \
	  bash -c "nextpnr-ecp5 $(DEVICE) --json $(BUILD)/synth/$(TOP).json --lpf $(LPF) --pack-only \
	    --log $(BUILD)/synth/pack.log.tmp && mv $(BUILD)/synth/pack.log.tmp $(BUILD)/synth/pack.log"

pin-check: synth
	$(PYTHON) scripts/pins/gen_lpf.py --table constraints/pinmap.csv --compare $(LPF)
	$(PYTHON) scripts/pins/check_pins.py $(BUILD)/synth/$(TOP).json $(LPF)
	mkdir -p $(BUILD)/pins
	PINS_BUILD=$(abspath $(BUILD))/pins tests/pins/test_check_pins.sh $(BUILD)/synth/$(TOP).json

flow-check:
	tests/flow/test_check_crossings.sh
	tests/flow/test_check_io_regs.sh

pll-check:
	$(PYTHON) scripts/pins/check_pll.py rtl/clock_gen.sv

# External I/O margins of doc/io_timing.rst; the second run plants a sensor
# skew that must give a miss
io-timing:
	$(PYTHON) scripts/budget/io_timing.py
	! $(PYTHON) scripts/budget/io_timing.py --set sensor_skew=0.5 > /dev/null

mutants:
	$(PYTHON) scripts/mutants/run_mutants.py --build $(BUILD)/mutants --timeout 900

# Full-size place and route on one seed, outside CI
pnr: synth
	mkdir -p $(BUILD)/pnr/seed$(SEED)
	$(STAGE) pnr-seed$(SEED) --inputs $(BUILD)/synth/$(TOP).json $(LPF) scripts/flow/pnr.sh scripts/flow/floorplan.py \
	  --outputs $(BUILD)/pnr/seed$(SEED)/$(TOP).bit -- \
	  scripts/flow/pnr.sh $(BUILD)/synth/$(TOP).json $(LPF) $(BUILD)/pnr/seed$(SEED) $(SEED)

pnr-seeds: synth
	$(MAKE) -j4 $(addprefix pnr-seed-,$(SEEDS))

pnr-seed-%: synth
	$(MAKE) pnr SEED=$*

# Out-of-context timing of single units
ooc:
	scripts/flow/ooc.sh $(BUILD)/ooc

# Full-size top-level run in Verilator, outside CI (about 15 minutes)
full-sim:
	BUILD_DIR=$(abspath $(BUILD))/full-sim tb/run_top.sh full

# Full-size trigger capture with a whole frame read back over QSPI, outside CI
# (several hours)
capture-full:
	BUILD_DIR=$(abspath $(BUILD))/capture-full TB_TIMEOUT=21600 tb/run_top.sh capture_full

# Full-size loss cases, outside CI (about 30 minutes each on an idle machine,
# and up to two and a half hours each when run beside place and route)
full-dropout full-lock full-kswitch:
	BUILD_DIR=$(abspath $(BUILD))/full-sim TB_TIMEOUT=14400 tb/run_top.sh $(subst -,_,$@)

# Line coverage of the top-level testbench and the smoke test on the
# synthesized netlist, outside CI
coverage:
	scripts/verif/coverage.sh $(BUILD)/coverage --require 90

netlist-smoke:
	scripts/verif/netlist_smoke.sh $(BUILD)/netlist-smoke

# Full-size model accuracy, outside CI
accuracy:
	$(PYTHON) model/run_accuracy.py --geometry full --frames 6 --out $(BUILD)/accuracy

# Ghost rejection figures at full size, outside CI (about ten minutes)
ghost-figures:
	$(PYTHON) model/ghost_figures.py --geometry full --out $(BUILD)/ghost

# Protocol models, outside CI
model:
	$(MAKE) -C formal

clean:
	rm -rf $(BUILD)/*
