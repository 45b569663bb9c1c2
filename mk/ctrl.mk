CTRL_BUILD ?= build/ctrl
CTRL_PKG   ?= rtl/l1t_pkg.sv
CTRL_SEEDS ?= 1 2 3
CTRL_RTL   := rtl/copy_ff.sv rtl/reg_cdc.sv rtl/event_timing.sv rtl/proc_regs.sv rtl/reg_bus.sv rtl/ctrl.sv
CTRL_TOPS  := reg_cdc event_timing proc_regs reg_bus ctrl

.PHONY: unit ctrl-lint ctrl-sim ctrl-synth ctrl-ooc

# the file names the package in use, so that another package rebuilds the simulation
CTRL_PACKAGE_NOTE := $(shell mkdir -p $(CTRL_BUILD) && \
  echo "$(abspath $(CTRL_PKG))" | cmp -s - $(CTRL_BUILD)/package || echo "$(abspath $(CTRL_PKG))" > $(CTRL_BUILD)/package)

unit: ctrl-lint ctrl-sim

# the package holds constants of every unit, so unused ones are expected here
ctrl-lint:
	@for top in $(CTRL_TOPS); do \
	  echo "lint $$top"; \
	  verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module $$top $(CTRL_PKG) $(CTRL_RTL) || exit 1; \
	done

# the testbench drives its stimulus with delays and non-blocking assignments. Function
# splitting stays off, because a split function loses the join variable of its fork
# in this Verilator version.
$(CTRL_BUILD)/sim/tb_ctrl: $(CTRL_PKG) $(CTRL_RTL) tb/unit/tb_ctrl.sv $(CTRL_BUILD)/package
	verilator --binary --timing --timescale 1ns/1ps -Wno-INITIALDLY -j 0 --output-split-cfuncs 0 \
	  -Mdir $(CTRL_BUILD)/sim --top-module tb_ctrl -o tb_ctrl \
	  $(CTRL_PKG) $(CTRL_RTL) tb/unit/tb_ctrl.sv
	touch $@

ctrl-sim: $(CTRL_BUILD)/sim/tb_ctrl
	@for seed in $(CTRL_SEEDS); do \
	  $(CTRL_BUILD)/sim/tb_ctrl +seed=$$seed > $(CTRL_BUILD)/tb_ctrl_$$seed.log 2>&1; \
	  status=$$?; echo "seed $$seed"; tail -n 7 $(CTRL_BUILD)/tb_ctrl_$$seed.log; \
	  test $$status -eq 0 && grep -q "^tb_ctrl PASSED" $(CTRL_BUILD)/tb_ctrl_$$seed.log || exit 1; \
	done

ctrl-synth:
	@mkdir -p $(CTRL_BUILD)
	rm -f $(CTRL_BUILD)/ctrl.json
	yosys -q -l $(CTRL_BUILD)/synth.log \
	  -p "read_slang $(CTRL_PKG) $(CTRL_RTL) --top ctrl; synth_ecp5 -top ctrl -json $(CTRL_BUILD)/ctrl.json; stat"

# out of context at 160 MHz, a third above the processing clock. Every path between
# the two clocks must also stay below one system period, 8 ns.
ctrl-ooc: ctrl-synth
	rm -f $(CTRL_BUILD)/ctrl_timing.json
	nextpnr-ecp5 --85k --speed 8 --package CABGA554 --out-of-context --placer static \
	  --json $(CTRL_BUILD)/ctrl.json --freq 160 --report $(CTRL_BUILD)/ctrl_timing.json \
	  -l $(CTRL_BUILD)/nextpnr.log
	python3 -c "import json, sys; \
	  report = json.load(open('$(CTRL_BUILD)/ctrl_timing.json')); \
	  fmax = {name: round(value['achieved'], 1) for name, value in report['fmax'].items()}; \
	  cross = {path['from'] + ' to ' + path['to']: round(sum(step['delay'] for step in path['path']), 2) \
	           for path in report['critical_paths'] if path['from'].split()[-1] != path['to'].split()[-1]}; \
	  print('fmax MHz', fmax); print('crossing ns', cross); \
	  bad = sorted(fmax) != ['clk_proc', 'clk_sys'] or min(fmax.values()) < 160 or len(cross) != 2 or max(cross.values()) >= 8; \
	  sys.exit('ooc timing not met' if bad else 0)"
