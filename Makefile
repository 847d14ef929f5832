# Rosarno-DRX build entry points
SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/rosarno_drx.toml

.PHONY: all test bench signoff release results clean

all: place

# fast checks that every landing runs
test:
	bash scripts/test.sh

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

# every level from the sources: the flow and its timing ECO stage, then
# sign-off and the own checks
signoff:
	bash scripts/signoff_levels.sh

# a release run: every level as above, with a recorded sign-off, then
# sign-off with the release bars (nothing may be open), the own checks and
# the hand-off views with their manifest side by side, all from the work
# tree as committed; RUN names the run
release:
	test -n "$(RUN)" || { echo "make release: name the run, RUN=rNN"; exit 1; }
	SIGNOFF_RELEASE=1 HANDOFF_RUN=$(RUN) bash scripts/signoff_levels.sh

# copy a run's result tables from build/results over the committed ones
results:
	bash scripts/copy_results.sh

include model/murphi/Makefile.inc
-include flow/flow.mk
-include flow/handoff.mk
-include integration.mk

clean:
	rm -rf build/*
