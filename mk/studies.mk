STUDY_BUILD ?= build/studies

.PHONY: studies scheduler-study efficiency-study

studies: scheduler-study efficiency-study

# runs/scheduler-study.md; organization T must be rejected, as the study found
scheduler-study:
	mkdir -p $(STUDY_BUILD)
	{ for map_seed in 1 2 3; do \
	    python3 -m l1trig.cli schedule --map generated --cabling default --map-seed $$map_seed --check || exit 1; \
	  done; \
	  python3 -m l1trig.cli schedule --map dense --cabling default --attempts 1 && \
	  python3 -m l1trig.cli schedule --map generated --cabling compact --check && \
	  for seed in 2 3 4; do \
	    python3 -m l1trig.cli schedule --map generated --cabling default --attempts 1 --seed $$seed && \
	    python3 -m l1trig.cli schedule --map generated --cabling compact --attempts 1 --seed $$seed || exit 1; \
	  done; \
	  { python3 -m l1trig.cli schedule --map generated --cabling default --attempts 1 --organization T \
	      > $(STUDY_BUILD)/organization_t.txt 2>&1; \
	    grep "need more than two rows of organization T" $(STUDY_BUILD)/organization_t.txt \
	      || { echo "organization T was not rejected" >&2; exit 1; }; } && \
	  python3 -m l1trig.cli schedule --map generated --cabling default --attempts 1 --organization G --check && \
	  python3 -m l1trig.cli schedule --map generated --cabling default --attempts 1 --write-port B --check && \
	  python3 -m l1trig.cli transition --map generated --cabling compact --new-cabling default && \
	  python3 -m l1trig.cli luts; } > $(STUDY_BUILD)/scheduler.txt

# runs/efficiency-study.md
efficiency-study:
	mkdir -p $(STUDY_BUILD)
	python3 -m l1trig.study --events 5000 --seed 1 > $(STUDY_BUILD)/efficiency.txt
	python3 -m l1trig.study --events 1000 --seed 5 --seed-threshold 8 >> $(STUDY_BUILD)/efficiency.txt
	python3 -m l1trig.study --events 1000 --seed 5 --seed-threshold 16 >> $(STUDY_BUILD)/efficiency.txt
