# Rosarno-DRX build entry points
SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/rosarno_drx.toml

.PHONY: all test lint bench model signoff clean

all: place

# fast checks that every landing runs
test:
	bash scripts/test.sh

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

model:
	$(MAKE) -C model/murphi

-include flow/flow.mk

clean:
	rm -rf build/*
