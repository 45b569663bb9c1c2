TOP_BUILD      ?= build/top
TOP_CASES      ?= tests/cases
TOP_PYTHON     ?= python3
TOP_VERILATOR  ?= verilator
TOP_IVERILOG   ?= iverilog
TOP_VVP        ?= vvp
TOP_YOSYS      ?= yosys

TOP_CASE       ?= smoke
TOP_LIST       ?= smoke lane_maxima overflow latency_skew
TOP_FULL_LIST  ?= full_rate compact_patch dense_map reload clock_loss clock_loss_long fallback_idle reset_sys
TOP_RESET_LIST ?= clock_loss clock_loss_long fallback_idle reset_sys
TOP_ETH_LIST   ?= udp_registers udp_readout udp_reset
TOP_WRITE_LIST ?= release_raise release_lower phase_sync_run reference_move links_off
TOP_ALL_LIST   ?= $(TOP_LIST) $(TOP_FULL_LIST) $(TOP_ETH_LIST) $(TOP_WRITE_LIST)
TOP_DROP_CASE  ?= smoke

TOP_RTL_DEFAULT = rtl/l1t_pkg.sv $(filter-out rtl/l1t_pkg.sv rtl/io_shell_top.sv,$(sort $(wildcard rtl/*.sv)))
TOP_RTL        ?= $(if $(wildcard rtl/files.f),$(shell cat rtl/files.f),$(TOP_RTL_DEFAULT))
TOP_MODELS     ?= $(sort $(wildcard sim/ecp5/*.sv))
TOP_TB      := tb/top/top_tb_pkg.sv tb/top/tb_top.sv
TOP_MAIN    := tb/top/tb_main.cpp

TOP_VFLAGS  := --cc --exe --build --timing -j 0 --top-module tb_top -DL1T_TEST_PORT \
               -Wno-ZERODLY -Wno-MULTITOP -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY

.PHONY: top-stub top-sim top-cases top-run top-smoke top-drop top-run-list top-full top-resets top-ethernet top-all \
        top-writes top-coverage top-selftest top-selftest-cases

# simulators; rtl warnings are left to the lint target and do not stop a simulation build

$(TOP_BUILD)/stub/Vtb_top: $(TOP_TB) $(TOP_MAIN) tb/top/stub_node.sv
	mkdir -p $(TOP_BUILD)/stub
	$(TOP_VERILATOR) $(TOP_VFLAGS) -DDUT=stub_node -Mdir $(TOP_BUILD)/stub \
	  $(TOP_TB) tb/top/stub_node.sv $(abspath $(TOP_MAIN))

$(TOP_BUILD)/node/Vtb_top: $(TOP_TB) $(TOP_MAIN) $(TOP_RTL) $(TOP_MODELS)
	@test -f rtl/node_top.sv || { echo "error: rtl/node_top.sv does not exist"; exit 1; }
	mkdir -p $(TOP_BUILD)/node
	$(TOP_VERILATOR) $(TOP_VFLAGS) -Wno-fatal -Mdir $(TOP_BUILD)/node \
	  $(TOP_MODELS) $(TOP_RTL) $(TOP_TB) $(abspath $(TOP_MAIN))

top-stub: $(TOP_BUILD)/stub/Vtb_top

top-sim: $(TOP_BUILD)/node/Vtb_top

# cases

top-cases:
	PYTHONPATH=python $(TOP_PYTHON) -m l1trig.cases --out $(TOP_CASES)

# runs, one log per case. The lists build the simulation first, so that a
# sub-make never builds it beside another target of the same make.

top-run: $(TOP_BUILD)/node/Vtb_top
	@mkdir -p $(TOP_BUILD)/logs
	@$(TOP_BUILD)/node/Vtb_top +case=$(TOP_CASES)/$(TOP_CASE) > $(TOP_BUILD)/logs/$(TOP_CASE).log 2>&1; \
	  status=$$?; cat $(TOP_BUILD)/logs/$(TOP_CASE).log; exit $$status

# smoke has a CRC error, reset_sys stops the oscillator and so resets the
# system domain and moves the processing clock to the fallback and back, and
# udp_readout writes and reads the readout registers over RGMII
top-smoke: top-drop
	$(MAKE) -f mk/top.mk top-run-list TOP_LIST="smoke reset_sys udp_readout"

# one decoded frame left out by the testbench must fail the slot check and nothing else
top-drop: $(TOP_BUILD)/node/Vtb_top
	@mkdir -p $(TOP_BUILD)/logs
	@log=$(TOP_BUILD)/logs/$(TOP_DROP_CASE)-drop.log; \
	if $(TOP_BUILD)/node/Vtb_top +case=$(TOP_CASES)/$(TOP_DROP_CASE) +drop_frame=1 > $$log 2>&1; \
	then echo "$(TOP_DROP_CASE) with a dropped frame: PASSED but must fail"; cat $$log; exit 1; \
	elif grep -q "frame missing outside a clock move" $$log && tail -n 1 $$log | grep -q " 0 failed"; \
	then echo "$(TOP_DROP_CASE) with a dropped frame: fails as it must ($$(grep -m 1 'frame missing' $$log))"; \
	else echo "$(TOP_DROP_CASE) with a dropped frame: fails, but not on the missing frame alone"; cat $$log; exit 1; fi

top-run-list: $(TOP_BUILD)/node/Vtb_top
	@mkdir -p $(TOP_BUILD)/logs
	@failed=""; for name in $(TOP_LIST); do \
	  $(TOP_BUILD)/node/Vtb_top +case=$(TOP_CASES)/$$name > $(TOP_BUILD)/logs/$$name.log 2>&1 \
	    || failed="$$failed $$name"; \
	  echo "$$name: $$(tail -n 1 $(TOP_BUILD)/logs/$$name.log)"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

top-full: $(TOP_BUILD)/node/Vtb_top
	$(MAKE) -f mk/top.mk top-run-list TOP_LIST="$(TOP_FULL_LIST)"

top-resets: $(TOP_BUILD)/node/Vtb_top
	$(MAKE) -f mk/top.mk top-run-list TOP_LIST="$(TOP_RESET_LIST)"

top-ethernet: $(TOP_BUILD)/node/Vtb_top
	$(MAKE) -f mk/top.mk top-run-list TOP_LIST="$(TOP_ETH_LIST)"

top-writes: $(TOP_BUILD)/node/Vtb_top
	$(MAKE) -f mk/top.mk top-run-list TOP_LIST="$(TOP_WRITE_LIST)"

top-all: $(TOP_BUILD)/node/Vtb_top
	$(MAKE) -f mk/top.mk top-run-list TOP_LIST="$(TOP_ALL_LIST)"

# line coverage of the rtl over a list of cases

TOP_COVER_MIN ?= 90

$(TOP_BUILD)/cover/Vtb_top: $(TOP_TB) $(TOP_MAIN) $(TOP_RTL) $(TOP_MODELS)
	@test -f rtl/node_top.sv || { echo "error: rtl/node_top.sv does not exist"; exit 1; }
	mkdir -p $(TOP_BUILD)/node
	$(TOP_VERILATOR) $(TOP_VFLAGS) -Wno-fatal --coverage-line -Mdir $(TOP_BUILD)/cover \
	  $(TOP_MODELS) $(TOP_RTL) $(TOP_TB) $(abspath $(TOP_MAIN))

top-coverage: $(TOP_BUILD)/cover/Vtb_top
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/cover/data
	@rm -f $(TOP_BUILD)/cover/data/*.dat
	@for name in $(TOP_ALL_LIST); do \
	  $(TOP_BUILD)/cover/Vtb_top +case=$(TOP_CASES)/$$name +coverage=$(TOP_BUILD)/cover/data/$$name.dat \
	    > $(TOP_BUILD)/logs/cover-$$name.log 2>&1; \
	  echo "$$name: $$(tail -n 1 $(TOP_BUILD)/logs/cover-$$name.log)"; \
	done
	verilator_coverage --write-info $(TOP_BUILD)/cover/total.info $(TOP_BUILD)/cover/data/*.dat
	@awk -F '[:,]' '/^SF:/ { file = $$2 } file ~ /^rtl\// && /^DA:/ { key = file ":" $$2; \
	    if (!(key in seen)) { seen[key] = 1; lines[file]++ } if ($$3 > 0 && !(key in hit)) { hit[key] = 1; covered[file]++ } } \
	  END { for (file in lines) printf "%5.1f%% %5d of %5d  %s\n", 100 * covered[file] / lines[file], covered[file], lines[file], file }' \
	  $(TOP_BUILD)/cover/total.info | sort -n > $(TOP_BUILD)/cover/files.txt
	@cat $(TOP_BUILD)/cover/files.txt
	@awk -F '[:,]' '/^SF:/ { file = $$2 } file ~ /^rtl\// && /^DA:/ { key = file ":" $$2; seen[key] = 1; if ($$3 > 0) hit[key] = 1 } \
	  END { for (key in seen) { lines++; if (key in hit) covered++ } \
	        if (lines == 0) { print "error: no rtl lines in the coverage data"; exit 1 } \
	        printf "rtl line coverage %d of %d, %.1f%%\n", covered, lines, 100 * covered / lines; \
	        if (100 * covered < $(TOP_COVER_MIN) * lines) { print "error: below $(TOP_COVER_MIN)%"; exit 1 } }' \
	  $(TOP_BUILD)/cover/total.info

# harness self-test on the stand-in node: two cases must pass, every fault must fail.
# a fault with an equals sign is a testbench plusarg instead of a fault of the stand-in.

TOP_MUST_FAIL := stub_wrong:none:frame_mismatch stub_unknown:none:cannot_use \
                 stub_missing:none:cannot_open stub_smoke:silent:no_output_frame \
                 stub_smoke:slow:over_the_limit stub_smoke:late:off_the_event_grid \
                 stub_smoke:stray:outside_a_frame stub_smoke:late:cycles_of_zeros \
                 stub_smoke:unaligned:not_aligned \
                 stub_smoke:noclock:no_system_clock stub_loss:none:is_not_idle \
                 stub_loss:forget:after_the_recovery stub_oscillator:none:no_system_reset_seen \
                 stub_smoke:drop_frame=1:frame_missing_outside_a_clock_move

top-selftest: $(TOP_BUILD)/stub/Vtb_top
	@mkdir -p $(TOP_BUILD)/logs
	PYTHONPATH=python $(TOP_PYTHON) -m l1trig.cases --stub --out $(TOP_BUILD)/cases
	@status=0; \
	for name in stub_smoke stub_skew; do \
	  if $(TOP_BUILD)/stub/Vtb_top +case=$(TOP_BUILD)/cases/$$name > $(TOP_BUILD)/logs/$$name.log 2>&1; \
	  then echo "$$name: passes ($$(tail -n 1 $(TOP_BUILD)/logs/$$name.log))"; \
	  else echo "$$name: FAILED"; cat $(TOP_BUILD)/logs/$$name.log; status=1; fi; \
	done; \
	for item in $(TOP_MUST_FAIL); do \
	  name=$${item%%:*}; rest=$${item#*:}; fault=$${rest%%:*}; pattern=$$(echo $${rest#*:} | tr _ ' '); \
	  log=$(TOP_BUILD)/logs/$$name-$${fault%%=*}.log; \
	  case $$fault in *=*) option=+$$fault ;; *) option=+stub_fault=$$fault ;; esac; \
	  if $(TOP_BUILD)/stub/Vtb_top +case=$(TOP_BUILD)/cases/$$name $$option > $$log 2>&1; \
	  then echo "$$name $$fault: PASSED but must fail"; cat $$log; status=1; \
	  elif grep -q "$$pattern" $$log; \
	  then echo "$$name $$fault: fails as it must ($$(grep -m 1 "$$pattern" $$log))"; \
	  else echo "$$name $$fault: fails without \"$$pattern\""; cat $$log; status=1; fi; \
	done; \
	exit $$status

# the written cases' inputs on the stand-in node, expected frames by its rule

top-selftest-cases: $(TOP_BUILD)/stub/Vtb_top
	@mkdir -p $(TOP_BUILD)/logs
	PYTHONPATH=python $(TOP_PYTHON) -m l1trig.cases --stub-from $(TOP_CASES) --out $(TOP_BUILD)/restub $(TOP_LIST)
	@failed=""; for name in $(TOP_LIST); do \
	  $(TOP_BUILD)/stub/Vtb_top +case=$(TOP_BUILD)/restub/$$name > $(TOP_BUILD)/logs/restub-$$name.log 2>&1 \
	    || failed="$$failed $$name"; \
	  echo "$$name on the stand-in: $$(tail -n 1 $(TOP_BUILD)/logs/restub-$$name.log)"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# four-state check of a synthesized netlist in icarus

TOP_YOSYS_DATA  = $(shell yosys-config --datdir)
XCHECK_TOP     ?= node_top
XCHECK_DEFINES ?= -DL1T_TEST_PORT
XCHECK_NETLIST ?= $(TOP_BUILD)/xcheck/$(XCHECK_TOP).v
XCHECK_ARGS    ?= +settle_us=20 +window_us=5
# cells_sim.v brings its own DP16KD
XCHECK_MODELS  ?= $(TOP_MODELS) $(filter-out sim/ecp5/dp16kd.v,$(sort $(wildcard sim/ecp5/*.v)))

.PHONY: top-netlist top-xcheck top-xcheck-selftest

top-netlist:
	@mkdir -p $(TOP_BUILD)/xcheck
	$(TOP_YOSYS) -q -p "read_slang -v $(TOP_YOSYS_DATA)/ecp5/cells_bb.v --empty-blackboxes $(XCHECK_DEFINES) $(TOP_RTL) --top $(XCHECK_TOP); \
	  synth_ecp5 -top $(XCHECK_TOP); write_verilog -noattr $(XCHECK_NETLIST)"

# cells_sim.v and common_sim.vh both include the flip-flop wrappers, so NO_INCLUDES keeps one copy out.
# simcells.v covers the tristate buffer that synth_ecp5 leaves on mdio.
top-xcheck:
	@test -f $(XCHECK_NETLIST) || { echo "error: no netlist $(XCHECK_NETLIST), run top-netlist first"; exit 1; }
	$(TOP_IVERILOG) -g2012 -I$(TOP_YOSYS_DATA)/ecp5 -DNO_INCLUDES $(XCHECK_DEFINES) -DX_CHECK_TOP=$(XCHECK_TOP) \
	  -o $(TOP_BUILD)/xcheck/$(XCHECK_TOP).vvp tb/top/x_check.v $(XCHECK_NETLIST) \
	  $(TOP_YOSYS_DATA)/ecp5/cells_sim.v $(TOP_YOSYS_DATA)/simcells.v $(XCHECK_MODELS)
	$(TOP_VVP) -n $(TOP_BUILD)/xcheck/$(XCHECK_TOP).vvp $(XCHECK_ARGS)

top-xcheck-selftest:
	@mkdir -p $(TOP_BUILD)/xcheck
	$(TOP_YOSYS) -q -p "read_slang tb/top/x_probe.sv --top x_probe; synth_ecp5 -top x_probe; write_verilog -noattr $(TOP_BUILD)/xcheck/probe_good.v"
	$(TOP_YOSYS) -q -p "read_slang -DX_PROBE_UNDRIVEN tb/top/x_probe.sv --top x_probe; synth_ecp5 -top x_probe; write_verilog -noattr $(TOP_BUILD)/xcheck/probe_bad.v"
	$(MAKE) -f mk/top.mk top-xcheck XCHECK_TOP=x_probe XCHECK_DEFINES= XCHECK_MODELS= \
	  XCHECK_NETLIST=$(TOP_BUILD)/xcheck/probe_good.v XCHECK_ARGS="+settle_us=2 +window_us=2"
	@if $(MAKE) -f mk/top.mk top-xcheck XCHECK_TOP=x_probe XCHECK_DEFINES= XCHECK_MODELS= \
	  XCHECK_NETLIST=$(TOP_BUILD)/xcheck/probe_bad.v XCHECK_ARGS="+settle_us=2 +window_us=2" \
	  > $(TOP_BUILD)/xcheck/probe_bad.log 2>&1; \
	then echo "x_check passed an undriven output"; exit 1; \
	elif grep -q "unknown output values" $(TOP_BUILD)/xcheck/probe_bad.log; \
	then echo "x_check fails on the undriven output as it must"; grep -m 1 "unknown output values" $(TOP_BUILD)/xcheck/probe_bad.log; \
	else echo "x_check did not run on the undriven output"; cat $(TOP_BUILD)/xcheck/probe_bad.log; exit 1; fi
