SHELL := /bin/bash
CORES ?= 4
SIGNOFF ?= signoff
PYTHON ?= python3

.PHONY: all test test-bench test-flow bench pytest model clean port-picture top-picture signoff signoff-build-htb_port signoff-build-htb_top \
        signoff-htb_port signoff-htb_top signoff-own-checks \
        signoff-handoff

all: test

include mk/stamps.mk
-include flow/port.mk
-include flow/top.mk
-include mk/checks.mk
-include mk/model.mk
-include mk/handoff.mk

bench:
	$(SIGNOFF) run signoff/htb_top.toml --only lock,design,bench -j $(CORES) --out build/signoff/bench

pytest:
	$(PYTHON) -m pytest -q tests

# the bench with its coverage and mutants runs beside the flows, which stay serial inside
test: pytest
	$(MAKE) --no-print-directory -j2 --output-sync=recurse test-bench test-flow

test-bench:
	$(SIGNOFF) run signoff/htb_top.toml --only lock,design,bench,coverage,mutants -j $(CORES) --out build/signoff/test_bench
	$(SIGNOFF) run signoff/htb_port.toml --only lock,design,bench,coverage -j $(CORES) --out build/signoff/test_port_bench

test-flow:
	$(MAKE) --no-print-directory -j1 port-place port-check port-early top-early

# every level to GDS, one stage after another, then each level's whole signoff run and the own checks
# With -k a failed build skips only what needs it, so the partition's run goes ahead when the top fails.
SIGNOFF_PORT_STAGES = port-final port-views
SIGNOFF_TOP_STAGES = top-place top-htree top-grt top-route top-eco top-final top-gds

signoff:
	$(MAKE) --no-print-directory -k -j1 signoff-htb_port signoff-htb_top signoff-own-checks signoff-handoff

signoff-build-htb_port:
	set -e; for stage in $(SIGNOFF_PORT_STAGES); do $(MAKE) --no-print-directory $$stage; done

signoff-build-htb_top: signoff-build-htb_port
	set -e; for stage in $(SIGNOFF_TOP_STAGES); do $(MAKE) --no-print-directory $$stage; done

signoff-htb_port signoff-htb_top: signoff-%: signoff-build-%
	$(SIGNOFF) run signoff/$*.toml -j $(CORES) --record --out build/signoff/$*

# Flat timing reads the layouts and parasitics that both runs write, failed or not, so the own checks
# come last in the goal list and wait for the builds alone.
signoff-own-checks: signoff-build-htb_top
	$(MAKE) --no-print-directory -k own-checks

# the views take signoff's parasitics too, so they come after both runs as well
signoff-handoff: signoff-build-htb_top
	$(MAKE) --no-print-directory handoff

# layout picture of the placed partition, kept in runs/
KIT_LEF = $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS = $(KIT_LEF)/asap7_tech_1x_201209.lef $(wildcard $(KIT_LEF)/asap7sc7p5t_28_*_1x_220121a.lef) \
               $(KIT_LEF)/fakeregfile_128x64.lef $(KIT_LEF)/fakeregfile_64x64.lef

port-picture: $(PORT_CHECKED)
	$(PYTHON) scripts/layout_picture.py $(PORT_CHECKED) runs/htb_port_placed.png --lef $(PICTURE_LEFS)

# the top's, from its latest database
TOP_PICTURED ?= $(firstword $(wildcard $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/4_cts.odb) $(TOP_RESULTS)/3_place.odb)

top-picture:
	$(PYTHON) scripts/layout_picture.py $(TOP_PICTURED) runs/htb_top_layout.png --lef $(PICTURE_LEFS) $(TOP_PORT_LEF)

clean:
	rm -rf build/*
