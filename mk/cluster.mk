CLUSTER_BUILD ?= build/cluster
CLUSTER_PKG   ?= rtl/l1t_pkg.sv
CLUSTER_SEED  ?= 1
CLUSTER_RTL   := rtl/cluster_lane.sv rtl/cand_table.sv rtl/position.sv rtl/out_framer.sv rtl/cluster.sv
CLUSTER_TOPS  := cluster_lane cand_table position out_framer cluster
CLUSTER_CASES := $(CLUSTER_BUILD)/cases-$(CLUSTER_SEED)
CLUSTER_ZERO  := $(CLUSTER_BUILD)/cases-$(CLUSTER_SEED)-seed0
CLUSTER_PNR   := nextpnr-ecp5 --85k --speed 8 --package CABGA554 --out-of-context --placer static --freq 160

.PHONY: unit cluster-lint cluster-sim cluster-rules cluster-synth cluster-units cluster-ooc

unit: cluster-lint cluster-sim cluster-rules

# the lane's program-rule checks on planted fields
cluster-rules:
	sh tb/cluster/lane_rules.sh $(CLUSTER_BUILD)/rules

# the package holds constants of every unit, so unused ones are expected here
cluster-lint:
	@for top in $(CLUSTER_TOPS); do \
	  echo "lint $$top"; \
	  verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module $$top $(CLUSTER_PKG) $(CLUSTER_RTL) || exit 1; \
	done

$(CLUSTER_CASES)/summary.txt: tb/unit/cluster_cases.py
	python3 tb/unit/cluster_cases.py --out $(CLUSTER_CASES) --seed $(CLUSTER_SEED)

# a zero SEED register leaves the rule em >= 1 as the only energy test
$(CLUSTER_ZERO)/summary.txt: tb/unit/cluster_cases.py
	python3 tb/unit/cluster_cases.py --out $(CLUSTER_ZERO) --seed $(CLUSTER_SEED) --threshold 0

# the testbench drives the table port with non-blocking assignments from an initial block
$(CLUSTER_BUILD)/sim/tb_cluster: $(CLUSTER_PKG) $(CLUSTER_RTL) tb/unit/tb_cluster.sv
	@mkdir -p $(CLUSTER_BUILD)/sim
	verilator --binary --timing --timescale 1ns/1ps -Wno-INITIALDLY -j 0 -Mdir $(CLUSTER_BUILD)/sim \
	  --top-module tb_cluster -o tb_cluster $(CLUSTER_PKG) $(CLUSTER_RTL) tb/unit/tb_cluster.sv

cluster-sim: $(CLUSTER_BUILD)/sim/tb_cluster $(CLUSTER_CASES)/summary.txt $(CLUSTER_ZERO)/summary.txt
	@for cases in $(CLUSTER_CASES) $(CLUSTER_ZERO); do \
	  $(CLUSTER_BUILD)/sim/tb_cluster +cases=$$cases > $$cases.log 2>&1; \
	  status=$$?; echo "$$cases"; tail -n 5 $$cases.log; \
	  test $$status -eq 0 && grep -q "^tb_cluster: PASS" $$cases.log || exit 1; \
	done

cluster-synth:
	@mkdir -p $(CLUSTER_BUILD)
	yosys -q -l $(CLUSTER_BUILD)/synth.log \
	  -p "read_slang $(CLUSTER_PKG) $(CLUSTER_RTL) --top cluster; synth_ecp5 -top cluster -json $(CLUSTER_BUILD)/cluster.json; stat"

# each unit alone, for the figures of the run record
cluster-units:
	@mkdir -p $(CLUSTER_BUILD)
	@for top in cluster_lane cand_table position out_framer; do \
	  yosys -q -l $(CLUSTER_BUILD)/$$top-stat.log \
	    -p "read_slang $(CLUSTER_PKG) $(CLUSTER_RTL) --top $$top; synth_ecp5 -top $$top; stat" > /dev/null || exit 1; \
	  figures=$$(grep -E '^ +[0-9]+   (LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD|MULT18X18D)$$' \
	    $(CLUSTER_BUILD)/$$top-stat.log | sort -u -k2); \
	  test -n "$$figures" || { echo "$$top: no cell counts in $(CLUSTER_BUILD)/$$top-stat.log"; exit 1; }; \
	  echo "$$top"; echo "$$figures"; \
	done

# out of context at 160 MHz: one lane, and the rest with the lane outputs as inputs

$(CLUSTER_BUILD)/lane.json: $(CLUSTER_PKG) rtl/cluster_lane.sv
	@mkdir -p $(CLUSTER_BUILD)
	yosys -q -l $(CLUSTER_BUILD)/lane_synth.log \
	  -p "read_slang $(CLUSTER_PKG) rtl/cluster_lane.sv --top cluster_lane; synth_ecp5 -top cluster_lane -json $@; stat"

$(CLUSTER_BUILD)/back.json: $(CLUSTER_PKG) $(CLUSTER_RTL)
	@mkdir -p $(CLUSTER_BUILD)
	yosys -q -l $(CLUSTER_BUILD)/back_synth.log \
	  -p "read_slang $(CLUSTER_PKG) $(CLUSTER_RTL) --top cluster; hierarchy -top cluster; \
	      delete t:cluster_lane; \
	      expose -input cluster/w:key_valid cluster/w:key cluster/w:key_slot cluster/w:read_columns cluster/w:read_flags; \
	      expose cluster/w:free_valid cluster/w:free_slot cluster/w:read_hit cluster/w:read_address \
	        cluster/w:flag_hit cluster/w:flag_address; \
	      synth_ecp5 -top cluster -json $@; stat"

$(CLUSTER_BUILD)/%_timing.json: $(CLUSTER_BUILD)/%.json
	$(CLUSTER_PNR) --json $< --report $@.tmp -l $(CLUSTER_BUILD)/$*_pnr.log
	mv $@.tmp $@

cluster-ooc: $(CLUSTER_BUILD)/lane_timing.json $(CLUSTER_BUILD)/back_timing.json
	python3 -c "import json, sys; \
	  fmax = [(part, name, value['achieved']) for part in ('lane', 'back') \
	          for name, value in json.load(open('$(CLUSTER_BUILD)/' + part + '_timing.json'))['fmax'].items()]; \
	  [print(part, name, round(value, 1)) for part, name, value in fmax]; \
	  sys.exit(1 if not fmax or min(value for _, _, value in fmax) < 160 else 0)"
