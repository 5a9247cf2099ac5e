SHELL := /bin/bash
CORES ?= 4
SIGNOFF ?= signoff

.PHONY: all test bench pytest model signoff clean

all: test

-include flow/flow.mk
-include mk/model.mk

bench:
	$(SIGNOFF) run signoff/htb_top.toml --only lock,design,bench -j $(CORES) --out build/signoff/bench

pytest:
	python3 -m pytest -q tests

test: pytest bench

clean:
	rm -rf build/*
