TOP_BUILD   ?= build/top
TOP_CASES   ?= tests/cases
HEADER_CASE ?= smoke
HEADER_SIM  := $(TOP_BUILD)/node/Vtb_top
HEADER_LOG  := $(TOP_BUILD)/logs/header
HEADER_TEXT := link results changed before the header was formed

.PHONY: header-check

# the simulator comes from mk/top.mk through the top-level makefile. Bunch
# numbers loaded one cycle early must leave the header compare alone, and two
# cycles early they must stop the run with the header check's error.
header-check: $(HEADER_SIM)
	@mkdir -p $(TOP_BUILD)/logs && rm -f $(HEADER_LOG)-*
	@for early in 0 1 2; do \
	  { $(HEADER_SIM) +case=$(TOP_CASES)/$(HEADER_CASE) +bunch_early=$$early > $(HEADER_LOG)-$$early.log 2>&1; \
	    echo $$? > $(HEADER_LOG)-$$early.status; } & \
	done; wait
	@status=0; \
	for early in 0 1; do \
	  log=$(HEADER_LOG)-$$early.log; \
	  if [ "$$(cat $(HEADER_LOG)-$$early.status)" = 0 ] && ! grep -q "$(HEADER_TEXT)" $$log; \
	  then echo "$(HEADER_CASE), bunch $$early cycles early: passes ($$(tail -n 1 $$log))"; \
	  else echo "$(HEADER_CASE), bunch $$early cycles early: FAILED"; tail -n 20 $$log; status=1; fi; \
	done; \
	log=$(HEADER_LOG)-2.log; \
	if [ "$$(cat $(HEADER_LOG)-2.status)" = 0 ]; \
	then echo "$(HEADER_CASE), bunch 2 cycles early: PASSED but must fail"; tail -n 20 $$log; status=1; \
	elif grep -q "$(HEADER_TEXT)" $$log; \
	then echo "$(HEADER_CASE), bunch 2 cycles early: fails as it must ($$(grep -m 1 "$(HEADER_TEXT)" $$log))"; \
	else echo "$(HEADER_CASE), bunch 2 cycles early: fails without the header check"; tail -n 20 $$log; status=1; fi; \
	exit $$status
