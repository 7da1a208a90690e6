# Pin plan, LPF and clock primitive probe

REPO  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD := $(REPO)/build/pins
TABLE := $(REPO)/constraints/pinmap.csv
LPF   := $(REPO)/constraints/filefish.lpf
CELLS := $(shell yosys-config --datdir)/ecp5

export TMPDIR := /tmp
export PINS_BUILD := $(BUILD)

.PHONY: all lpf lpf-check synth probe checks tests clocks clean

all: lpf-check probe checks tests clocks

# LPF from the pin table
lpf:
	python3 $(REPO)/scripts/pins/gen_lpf.py --table $(TABLE) --output $(LPF)

lpf-check:
	python3 $(REPO)/scripts/pins/gen_lpf.py --table $(TABLE) --compare $(LPF)

# Probe build
$(BUILD):
	mkdir -p $@

$(BUILD)/probe.json: $(REPO)/tests/pins/pin_probe_top.sv | $(BUILD)
	yosys -q -l $(BUILD)/yosys.log -p "read_verilog -lib +/ecp5/cells_sim.v; read_slang -v $(CELLS)/cells_bb.v $<; synth_ecp5 -top filefish_top -json $@"

$(BUILD)/probe.config: $(BUILD)/probe.json $(LPF)
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --lpf $(LPF) --json $< --textcfg $@ \
		--write $(BUILD)/probe_routed.json --report $(BUILD)/probe_report.json --log $(BUILD)/nextpnr.log

$(BUILD)/probe.bit: $(BUILD)/probe.config
	ecppack --input $< --bit $@

synth: $(BUILD)/probe.json

probe: $(BUILD)/probe.bit

# Netlist checks
checks: $(BUILD)/probe.json $(BUILD)/probe.config
	python3 $(REPO)/scripts/pins/check_pins.py $< $(LPF)
	python3 $(REPO)/scripts/pins/check_pll.py $< $(LPF) \
		--expect clk_ref=105.6 --expect clk_pix=105.6@0 --expect clk_tx=211.2@0 \
		--expect clk_sdr=120@0 --expect clk_sdr_shift=120@171
	python3 $(REPO)/scripts/pins/check_routed.py $(BUILD)/probe_routed.json

tests: $(BUILD)/probe.json $(BUILD)/probe.config
	bash $(REPO)/tests/pins/test_gen_lpf.sh
	bash $(REPO)/tests/pins/test_check_pins.sh
	bash $(REPO)/tests/pins/test_check_pll.sh
	bash $(REPO)/tests/pins/test_check_routed.sh

# Clock primitive placement
clocks: $(BUILD)/probe.config
	jq -r '.modules[].cells | to_entries[] | select(.value.type | test("EHXPLLL|ECLKSYNCB|CLKDIVF|DCCA")) | "\(.value.type) \(.key) \(.value.attributes.NEXTPNR_BEL)"' \
		$(BUILD)/probe_routed.json | sort
	grep -E "Promoted '.*' to bank|Max frequency" $(BUILD)/nextpnr.log

clean:
	rm -rf $(BUILD)
