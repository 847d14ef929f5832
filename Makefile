# Rosarno-DRX build entry points
SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/rosarno_drx.toml

.PHONY: all test bench clean

all: place

# fast checks that every landing runs
test:
	bash scripts/test.sh

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

include model/murphi/Makefile.inc
-include flow/flow.mk

clean:
	rm -rf build/*
