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
        pll-check io-timing flow-check netlist-check jobs-check mutants pnr pnr-seeds ooc full-sim full-dropout full-lock full-kswitch coverage netlist-smoke accuracy ghost-figures model clean

# CI entry point: the tool check first, then every check. The short
# simulator's build heads the longest chain, so it starts first, then the
# Icarus smoke run and the synthesis, then the top-level cases and planted
# faults, longest first by their CPU time in make test. The unchanged copies
# of make mutants run the rx, merge, tone, capture and host unit scripts
# whole, so make test leaves those out of its unit targets. Each unit script
# runs TEST_UNIT_JOBS cases at once inside its make job.
TEST_ORDER := case-capture_loss case-capture_overflow case-fsync_jitter case-capture case-capture_reset \
              case-dropout4 case-rst_n_1ms case-exposure_lag case-dropout case-kswitch case-lock \
              case-ntable_rst_chan case-rst_n_restart case-ntable case-ntable_rst_n case-rst_n_stopped \
              case-ghost_dropout case-resets fault-reload-rst-chan case-reset_blank case-gtable \
              case-count_loss case-count_saturate case-gtable_dropout case-count_reset case-move_relock \
              case-stats_incomplete case-rst_n_late_swaps case-basic case-ghost_motion case-stream_refresh_urgent \
              fault-n-table case-fsync case-bad_start case-both_bad case-bad_ev case-bad_ev_move case-chan_cut \
              fault-reload-rst-n fault-spaced \
              case-freeze_read case-stream_refresh fault-pair-miss fault-fsync-ignore case-fsync_host \
              fault-no-polls fault-moves fault-count-kept fault-far fault-early fault-header fault-ghost-count \
              fault-count
CHECKS = top-build top-sim-icarus pack mutants $(TEST_ORDER) \
         unit-pool unit-builder unit-sdram lint model-test accuracy-short pin-check pll-check io-timing \
         flow-check netlist-check jobs-check top-sim top-sim-sync host-sim-capture host-sim-stream host-sim-ghost \
         host-sim-ghost-resets host-sim-resets
TEST_JOBS ?= 24
TEST_UNIT_JOBS ?= 3

test: tools
	UNIT_JOBS=$(TEST_UNIT_JOBS) $(MAKE) --no-print-directory -j$(TEST_JOBS) --output-sync=target $(CHECKS)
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

# The unit scripts and the planted-fault copies run at a lower priority, so
# that in make test the top-level chain (the short simulator's build, then its
# cases) and the Icarus smoke run get the cores first
BACKGROUND := nice -n 10

unit-%:
	$(BACKGROUND) tests/unit/$*/run.sh

jobs-check:
	tests/lib/test_jobs.sh

# One short-geometry simulator for every Verilator case below, built by the
# smoke case before they start, so that parallel targets never build into the
# same folder at once. The cases run at nice 3, so that beside them the
# Icarus smoke run keeps a core of its own.
# -O2 in place of Verilator's -Os ran capture_loss in 340 s against 389 s,
# with no longer build
TOP_DIR = BUILD_DIR=$(abspath $(BUILD))/top-short TB_OPT_FAST=-O2
TOP_SHORT = $(TOP_DIR) nice -n 3 tb/run_top.sh
TOP_LOG = $(BUILD)/top-short

top-build:
	TB_BUILD_JOBS=12 $(TOP_DIR) tb/run_top.sh smoke

# Each short-geometry case is a target of its own, so that make spreads them
# over the cores
TOP_CASES := basic kswitch dropout dropout4 lock fsync fsync_jitter count_saturate move_relock \
             capture capture_loss capture_reset gtable gtable_dropout freeze_read \
             capture_overflow stream_refresh stream_refresh_urgent \
             resets fsync_host rst_n_restart count_reset rst_n_1ms rst_n_stopped count_loss \
             ghost_motion ntable ghost_dropout ntable_rst_n ntable_rst_chan exposure_lag rst_n_late_swaps \
             bad_start both_bad bad_ev bad_ev_move chan_cut reset_blank stats_incomplete

$(addprefix case-,$(TOP_CASES)): case-%: top-build
	$(TOP_SHORT) $*

# Planted faults through the pins. Each run plants one fault, must fail with
# the expected message and writes a log of its own beside the passing run of
# its case.
FAULTS := fault-moves fault-header fault-early fault-no-polls fault-far fault-spaced \
          fault-fsync-ignore fault-count fault-ghost-count fault-n-table fault-count-kept \
          fault-reload-rst-n fault-reload-rst-chan fault-pair-miss

fault-moves: top-build
	! $(TOP_SHORT) fsync --tag fault -- +wrong_move=1 +host_fault=moves
	grep -q 'tb error ch0: .*frame 1 starts 4 words late' $(TOP_LOG)/fsync_verilator_fault.log
	grep -q 'tb error host: after the last frame start: RX_MOVES\[0\] reads 2, 3 expected' $(TOP_LOG)/fsync_verilator_fault.log

fault-header: top-build
	! $(TOP_SHORT) capture --tag fault -- +host_fault=header
	grep -q 'tb error host: first capture: slot 0 header' $(TOP_LOG)/capture_verilator_fault.log

fault-early: top-build
	! $(TOP_SHORT) freeze_read --tag fault -- +host_fault=early
	grep -q 'tb error host: freeze read: slot [0-7] header' $(TOP_LOG)/freeze_read_verilator_fault.log

fault-no-polls: top-build
	! $(TOP_SHORT) capture_overflow --tag fault -- +host_fault=no_polls
	grep -q 'tb error host: 0 write FIFO overflows in sensor frame 2' $(TOP_LOG)/capture_overflow_verilator_fault.log

fault-far: top-build
	! $(TOP_SHORT) stream_refresh --tag fault -- +host_fault=far
	grep -q 'tb error host: 0 stream reads met an AUTO REFRESH in their dummy clocks' $(TOP_LOG)/stream_refresh_verilator_fault.log

fault-spaced: top-build
	! $(TOP_SHORT) stream_refresh_urgent --tag fault -- +host_fault=spaced
	grep -q 'tb error host: 0 stream reads met an AUTO REFRESH forced at priority 1' $(TOP_LOG)/stream_refresh_urgent_verilator_fault.log

fault-fsync-ignore: top-build
	! $(TOP_SHORT) fsync_host --tag fault -- +fsync_ignore=2
	grep -q 'tb error: frame 0 starts spread over' $(TOP_LOG)/fsync_host_verilator_fault.log

fault-count: top-build
	! $(TOP_SHORT) count_reset --tag fault -- +count_fault +host_fault=count
	grep -q 'tb error: rx_errors_pix\[1\] is 23130, which err_count has not held' $(TOP_LOG)/count_reset_verilator_fault.log
	grep -q 'tb error host: frame 0: RX_ERRORS\[2\] reads 6, 7 expected' $(TOP_LOG)/count_reset_verilator_fault.log

fault-ghost-count: top-build
	! $(TOP_SHORT) ghost_motion --tag fault -- +host_fault=ghost_count
	grep -q 'tb error host: sensor frame 1 of channel 0: GHOST_COUNT\[0\] reads [0-9]*, [0-9]* expected' $(TOP_LOG)/ghost_motion_verilator_fault.log

fault-n-table: top-build
	! $(TOP_SHORT) ntable --tag fault -- +host_fault=n_table
	grep -q 'tb error ch2: frame 3 line [0-9]* is not flagged blank and [0-9]* pixels differ' $(TOP_LOG)/ntable_verilator_fault.log

fault-count-kept: top-build
	! $(TOP_SHORT) ghost_dropout --tag fault -- +host_fault=count_kept
	grep -q 'tb error host: during the outage: GHOST_COUNT\[1\] reads 0, [0-9]* expected' $(TOP_LOG)/ghost_dropout_verilator_fault.log

fault-reload-rst-n: top-build
	! $(TOP_SHORT) ntable_rst_n --tag fault -- +host_fault=no_reload
	grep -q 'tb error host: after the commit: N_CTRL\[2\]: register 0x1a8 reads 00000001, expected 00000003' $(TOP_LOG)/ntable_rst_n_verilator_fault.log

fault-reload-rst-chan: top-build
	! $(TOP_SHORT) ntable_rst_chan --tag fault -- +host_fault=no_reload
	grep -q 'tb error host: after the commit: N_CTRL\[1\]: register 0x198 reads 00000001, expected 00000003' $(TOP_LOG)/ntable_rst_chan_verilator_fault.log

fault-pair-miss: top-build
	! $(TOP_SHORT) both_bad --tag fault -- +host_fault=pair_misses
	grep -q 'tb error host: after the bad half lines: POOL_MISS\[2\] reads 2, 1 expected' $(TOP_LOG)/both_bad_verilator_fault.log

# Pixel-path cases with exposure control in the loop, and the four-state
# smoke run in Icarus
top-sim: case-basic case-kswitch case-dropout case-dropout4 case-lock

top-sim-icarus:
	BUILD_DIR=$(abspath $(BUILD))/top-icarus tb/run_top.sh smoke --icarus

# Frame sync, moves and receiver counts, a move after a bad last blanking
# slot, with a wrong frame-start move and a wrong RX_MOVES planted
top-sim-sync: case-fsync case-fsync_jitter case-count_saturate case-move_relock case-bad_ev_move fault-moves

# Host port, capture, g tables, per-domain resets, receiver counts, flags of
# broken start syncs and the late swaps after them, bad half line pairs, bad
# E and V bits, cut lines and the lines after a reset, write FIFO overflow, a
# refresh in the dummy clocks (also one forced at seven postponed) and ghost
# rejection through the pins, each group with its planted faults
host-sim: host-sim-capture host-sim-stream host-sim-ghost host-sim-ghost-resets host-sim-resets

host-sim-capture: case-capture case-capture_loss case-capture_reset case-gtable case-gtable_dropout \
                  case-freeze_read fault-header fault-early

host-sim-stream: case-capture_overflow case-stream_refresh case-stream_refresh_urgent \
                 fault-no-polls fault-far fault-spaced

host-sim-resets: case-resets case-fsync_host case-rst_n_restart case-count_reset case-rst_n_1ms \
                 case-rst_n_stopped case-count_loss case-exposure_lag case-rst_n_late_swaps case-reset_blank \
                 case-bad_start case-both_bad case-bad_ev case-chan_cut case-stats_incomplete fault-fsync-ignore \
                 fault-count fault-pair-miss

host-sim-ghost: case-ghost_motion case-ntable case-ghost_dropout fault-ghost-count fault-n-table fault-count-kept

host-sim-ghost-resets: case-ntable_rst_n case-ntable_rst_chan fault-reload-rst-n fault-reload-rst-chan

.PHONY: $(addprefix case-,$(TOP_CASES)) $(FAULTS)

# make test lists the cases and faults in an order of its own
ifneq ($(sort $(addprefix case-,$(TOP_CASES)) $(FAULTS)),$(sort $(TEST_ORDER)))
$(error TEST_ORDER differs from the cases and faults: $(filter-out $(TEST_ORDER),$(addprefix case-,$(TOP_CASES)) $(FAULTS)) $(filter-out $(addprefix case-,$(TOP_CASES)) $(FAULTS),$(TEST_ORDER)))
endif

# rst_n held for 10 ms in a capture run, outside CI
rst-n-10ms:
	$(TOP_DIR) tb/run_top.sh rst_n_10ms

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
	tests/flow/test_check_reset_sync.sh

# Rules on the synthesized netlist: reset synchronizers reach logic only
# through a retiming flop, and the floorplan leaves the crossing pipes free
netlist-check: synth
	$(PYTHON) scripts/flow/check_reset_sync.py $(BUILD)/synth/$(TOP).json
	$(PYTHON) tests/flow/test_floorplan_pipes.py $(BUILD)/synth/$(TOP).json

# Every clock of clock_gen.sv, with its phase against the PLL's feedback output.
# The test script rejects copies with bad settings, one with the SDRAM pin clock
# at 0 degrees.
PLL_EXPECT := clk_ref=105.6@0 clk_pix=105.6@0 clk_tx=211.2@0 clk_sdr=120@0 clk_sdr_shift=120@171

pll-check:
	$(PYTHON) scripts/pins/check_pll.py rtl/clock_gen.sv $(addprefix --expect ,$(PLL_EXPECT))
	PINS_BUILD=$(abspath $(BUILD))/pins tests/pins/test_check_pll.sh

# External I/O margins of doc/io_timing.rst; the second run plants a sensor
# skew that must give a miss
io-timing:
	$(PYTHON) scripts/budget/io_timing.py
	! $(PYTHON) scripts/budget/io_timing.py --set sensor_skew=0.5 > /dev/null

# The capture unit script took more than 900 s under the load of a whole
# make test, so each check has 1,800 s
mutants:
	$(BACKGROUND) $(PYTHON) scripts/mutants/run_mutants.py --build $(BUILD)/mutants --timeout 1800 --jobs 8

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

# Full-size top-level run in Verilator, outside CI (about 15 minutes on an
# idle machine, and more than an hour beside the other release runs)
full-sim:
	BUILD_DIR=$(abspath $(BUILD))/full-sim TB_TIMEOUT=14400 tb/run_top.sh full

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
