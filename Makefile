BUILD ?= build
PYTHON ?= python3
export PYTHONPATH := $(CURDIR)/python

.DEFAULT_GOAL := test

# verilator makes its output folder but not the folders above it
$(shell mkdir -p $(addprefix $(BUILD)/,lint flow io gls mutants cluster/sim ctrl/sim proto/sim \
  gather/sim readout/sim top/node top/stub top/cover))

include $(sort $(wildcard mk/*.mk))

RTL := $(shell cat rtl/files.f)
CELLS_BB := $(shell yosys-config --datdir 2>/dev/null)/ecp5/cells_bb.v

.PHONY: test lint pytest release

# continuous integration
test: lint pytest io-test unit gls gls-equiv-ctrl top-smoke header-check synth pack-check mutants

# the vendor black boxes only declare the primitives
$(BUILD)/lint/cells.vlt:
	mkdir -p $(@D)
	printf '`verilator_config\nlint_off -file "*/cells_bb.v"\n' > $@

lint: $(BUILD)/lint/cells.vlt
	@test -f $(CELLS_BB) || { echo "error: $(CELLS_BB) not found"; exit 1; }
	verilator --lint-only -Wall -Wno-UNUSEDPARAM $(BUILD)/lint/cells.vlt $(CELLS_BB) $(RTL) --top-module node_top

pytest:
	$(PYTHON) -m pytest -q -m "not slow" tests

# full-size runs, outside continuous integration
release: cdc release-pnr top-all header-check top-coverage top-netlist gls gls-node model \
  cluster-ooc ctrl-ooc gather-ooc readout-ooc eth-ooc io-ooc io-pnr studies
