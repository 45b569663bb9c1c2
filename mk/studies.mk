STUDY_BUILD ?= build/studies

.PHONY: studies scheduler-study efficiency-study

studies: scheduler-study efficiency-study

# runs/scheduler-study.md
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
	  python3 -m l1trig.cli schedule --map generated --cabling default --attempts 1 --organization T && \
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
