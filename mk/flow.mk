FLOW_BUILD ?= build/flow
SEED       ?= 1
SEEDS      ?= 1 2 3 4
ECP5_CELLS := $(shell yosys-config --datdir 2>/dev/null)/ecp5/cells_bb.v
TOP_RTL    := $(shell cat rtl/files.f)
PLACER     ?= static
PNR_FLAGS  := --85k --speed 8 --package CABGA554 --lpf constraints/node.lpf --placer $(PLACER) --threads 2
# router2 finishes the full device; a diagnostic run may add --timing-allow-fail
# to keep the routed result of a failing clock, never a release
ROUTE_FLAGS ?= --router router2
# A route that has not converged after this time is stopped and fails, since
# router2 has no iteration limit of its own. Every full-device route so far
# had its fewest overused wires by the fourth iteration, about an hour in
# (runs/pnr-06-cuts.md).
ROUTE_TIME ?= 90m
# the floorplan fixes the store and program RAMs by read column and the tail
# multipliers in the DSP rows; FLOORPLAN= (empty) leaves every block free
FLOORPLAN  ?= 1
PLACE_FLAGS := $(if $(FLOORPLAN),--pre-place flow/floorplan.py)

.PHONY: synth cdc route-seed pnr pnr-seeds release-pnr pack picture pack-check sta first-route units

# whole design; a stage runs again only when the content of its inputs changes
# sums of several terms are kept as trees of two-input adders on the carry
# chains, which alumacc would merge into full-adder trees in LUTs
SYNTH_SCRIPT = read_slang -v $(ECP5_CELLS) --empty-blackboxes $(TOP_RTL) --top node_top; \
  synth_ecp5 -top node_top -run :map_ram; maccmap -unmap; \
  synth_ecp5 -top node_top -run map_ram: -json $(FLOW_BUILD)/node_top.json; tee -q -o $(FLOW_BUILD)/synth_stat.txt stat

synth:
	mkdir -p $(FLOW_BUILD)
	python3 flow/cached.py $(FLOW_BUILD)/synth.stamp $(TOP_RTL) rtl/files.f -- \
	  yosys -q -l $(FLOW_BUILD)/synth.log -p "$(SYNTH_SCRIPT)"
	test -s $(FLOW_BUILD)/node_top.json
	grep -E "cells|LUT4|CCU2C|TRELLIS_FF|DP16KD|MULT18X18D|DPR16X4" $(FLOW_BUILD)/synth_stat.txt | tail -8

# clock crossings of the netlist against constraints/crossings.csv, without routed delays
cdc: synth
	python3 flow/cdc_check.py $(FLOW_BUILD)/node_top.json constraints/crossings.csv --list $(FLOW_BUILD)/crossings.txt

# place and route, one seed
route-seed: synth
	mkdir -p $(FLOW_BUILD)/seed$(SEED)
	python3 flow/cached.py $(FLOW_BUILD)/seed$(SEED)/route.stamp $(FLOW_BUILD)/node_top.json constraints/node.lpf \
	  $(if $(FLOORPLAN),flow/floorplan.py) -- \
	  timeout $(ROUTE_TIME) nextpnr-ecp5 $(PNR_FLAGS) $(PLACE_FLAGS) $(ROUTE_FLAGS) --seed $(SEED) \
	    --json $(FLOW_BUILD)/node_top.json --router2-heatmap $(FLOW_BUILD)/seed$(SEED)/heat \
	    --report $(FLOW_BUILD)/seed$(SEED)/timing.json --write $(FLOW_BUILD)/seed$(SEED)/routed.json \
	    --textcfg $(FLOW_BUILD)/seed$(SEED)/node_top.config --sdf $(FLOW_BUILD)/seed$(SEED)/routed.sdf \
	    -l $(FLOW_BUILD)/seed$(SEED)/pnr.log -q \
	  || { status=$$?; grep -h "iter=[0-9]* wires" $(FLOW_BUILD)/seed$(SEED)/pnr.log | tail -n 3; \
	       if [ $$status -eq 124 ]; then echo "route-seed: seed $(SEED) not routed within $(ROUTE_TIME)"; fi; \
	       exit 1; }

pnr: route-seed
	python3 flow/check_timing.py $(FLOW_BUILD)/seed$(SEED)/timing.json $(FLOW_BUILD)/seed$(SEED)/pnr.log \
	  --expect clk_proc clk_sys sclk_left sclk_right
	python3 flow/cdc_check.py $(FLOW_BUILD)/node_top.json constraints/crossings.csv \
	  --routed $(FLOW_BUILD)/seed$(SEED)/routed.json --sdf $(FLOW_BUILD)/seed$(SEED)/routed.sdf \
	  --list $(FLOW_BUILD)/seed$(SEED)/crossings.txt

pnr-seeds: synth
	for seed in $(SEEDS); do $(MAKE) --no-print-directory route-seed SEED=$$seed > $(FLOW_BUILD)/route$$seed.out 2>&1 & done; wait
	status=0; for seed in $(SEEDS); do echo "seed $$seed"; \
	  python3 flow/check_timing.py $(FLOW_BUILD)/seed$$seed/timing.json $(FLOW_BUILD)/seed$$seed/pnr.log \
	    --expect clk_proc clk_sys sclk_left sclk_right || status=1; \
	  python3 flow/cdc_check.py $(FLOW_BUILD)/node_top.json constraints/crossings.csv \
	    --routed $(FLOW_BUILD)/seed$$seed/routed.json --sdf $(FLOW_BUILD)/seed$$seed/routed.sdf \
	    --list $(FLOW_BUILD)/seed$$seed/crossings.txt || status=1; \
	done; exit $$status

# the bitstream and picture of the committed seed, once all four seeds pass
release-pnr: pnr-seeds
	$(MAKE) --no-print-directory pack picture

# every failing endpoint of one seed, grouped by register
sta: route-seed
	python3 flow/sta.py $(FLOW_BUILD)/seed$(SEED)/routed.json $(FLOW_BUILD)/seed$(SEED)/routed.sdf \
	  $(FLOW_BUILD)/seed$(SEED)/timing.json | tee $(FLOW_BUILD)/seed$(SEED)/sta.txt

pack: route-seed
	ecppack --compress $(FLOW_BUILD)/seed$(SEED)/node_top.config $(FLOW_BUILD)/seed$(SEED)/node_top.bit
	test -s $(FLOW_BUILD)/seed$(SEED)/node_top.bit

picture: route-seed
	python3 flow/placement_png.py $(FLOW_BUILD)/seed$(SEED)/routed.json $(FLOW_BUILD)/seed$(SEED)/placement.png

# packing only, for CI
pack-check: synth
	nextpnr-ecp5 $(PNR_FLAGS) --json $(FLOW_BUILD)/node_top.json --pack-only -l $(FLOW_BUILD)/pack_only.log -q
	grep -q "Program finished normally" $(FLOW_BUILD)/pack_only.log

# placement and the first router2 iteration only, for the wire demand of a
# netlist; the route is stopped once the iteration's heatmap is written
FIRST = $(FLOW_BUILD)/first$(SEED)$(if $(FLOORPLAN),,-free)$(if $(filter static,$(PLACER)),,-$(PLACER))

first-route: synth
	rm -rf $(FIRST) && mkdir -p $(FIRST)
	WIRE_CAPACITY=$(FIRST)/capacity.csv nextpnr-ecp5 $(PNR_FLAGS) --json $(FLOW_BUILD)/node_top.json \
	  --pre-place flow/wire_use.py -l $(FIRST)/capacity.log -q
	nextpnr-ecp5 $(PNR_FLAGS) $(PLACE_FLAGS) --router router2 --seed $(SEED) \
	  --json $(FLOW_BUILD)/node_top.json --router2-heatmap $(FIRST)/heat -l $(FIRST)/pnr.log -q & \
	  pid=$$!; \
	  while kill -0 $$pid 2>/dev/null && ! { grep -q "iter=1 wires=" $(FIRST)/pnr.log 2>/dev/null \
	    && test -s $(FIRST)/heat_utilisation_by_wiretype_1.csv; }; do sleep 10; done; \
	  sleep 5; kill $$pid 2>/dev/null; wait $$pid; true
	grep -E "Total wirelength|iter=1 wires=" $(FIRST)/pnr.log | tail -2
	grep -q "iter=1 wires=" $(FIRST)/pnr.log
	python3 flow/wire_use.py $(FIRST)/heat_utilisation_by_wiretype_1.csv $(FIRST)/capacity.csv

# the whole node's synthesis by unit, for the Budgets chapter
units: synth
	python3 flow/unit_cells.py $(FLOW_BUILD)/node_top.json
