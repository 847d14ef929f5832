# Metal-only trial on release 1.4's base: a scratch bit in CTRL (bit 2) made
# from spare cells, with every untouched wire held
# 'make trial' builds the patched copy and its synthesis, edits the routed
# base (eco/trial/trial_eco.tcl), routes the touched nets with every other
# net held (eco/trial/trial_route.py), writes the flow's report and GDS in
# the variant 'trial', and signs it off with signoff/rosarno_drx_trial.toml.
TRIAL_SRC     = build/trial/src
TRIAL_FLOW    = build/trial/flow
TRIAL_FROM   ?= $(FLOW_WORK)/results/ihp-sg13g2/rosarno_drx/eco
TRIAL_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/rosarno_drx/trial
TRIAL_THREADS ?= 6
# the flow's routing layers
TRIAL_MIN_LAYER := $(shell sed -n 's/^export MIN_ROUTING_LAYER *= *//p' flow/config.mk)
TRIAL_MAX_LAYER := $(shell sed -n 's/^export MAX_ROUTING_LAYER *= *//p' flow/config.mk)
.PHONY: trial trial-src trial-synth trial-layout trial-edit-run trial-route-run trial-report trial-signoff

trial: trial-synth trial-layout trial-signoff

trial-src:
	rm -rf $(TRIAL_SRC)
	mkdir -p $(TRIAL_SRC)
	cp -r rtl tb $(TRIAL_SRC)/
	patch -d $(TRIAL_SRC) -p1 --batch --fuzz=0 --no-backup-if-mismatch < eco/trial/rtl.patch
	python3 -c 'import json, sys; \
	  design = json.load(open("design.json")); \
	  copy = lambda paths: ["$(TRIAL_SRC)/" + path for path in paths]; \
	  design["files"] = copy(design["files"]); \
	  design["bench"]["files"] = copy(design["bench"]["files"]); \
	  design["bench"]["inc"] = copy(design["bench"]["inc"]); \
	  json.dump(design, sys.stdout, indent=2); print()' > $(TRIAL_SRC)/design.json

TRIAL_VERILOG = $(addprefix $(CURDIR)/$(TRIAL_SRC)/,$(shell python3 -c \
  "import json; print(' '.join(json.load(open('design.json'))['files']))"))

trial-synth: FLOW_WORK = $(TRIAL_FLOW)
trial-synth: trial-src
	$(ORFS) VERILOG_FILES="$(TRIAL_VERILOG)" synth
	test -s $(TRIAL_FLOW)/results/ihp-sg13g2/rosarno_drx/base/1_2_yosys.v

# The edit runs again with every net whose base wire covers a pin of the
# spares in use (eco/trial/pin_blockers.py), and after a routing round with
# markers, with the nets that the markers name, for three rounds at most.
trial-layout:
	test -s $(TRIAL_FROM)/6_final.odb
	mkdir -p $(TRIAL_RESULTS)
	rm -f $(TRIAL_RESULTS)/6_*
	cp $(TRIAL_FROM)/6_final.odb $(TRIAL_RESULTS)/6_eco_in.odb
	cp $(firstword $(wildcard $(TRIAL_FROM)/6_final.sdc $(TRIAL_FROM)/6_1_fill.sdc)) $(TRIAL_RESULTS)/6_eco_in.sdc
	$(MAKE) --no-print-directory trial-edit-run
	openroad -python -exit eco/trial/pin_blockers.py $(TRIAL_RESULTS)/6_0_trial.odb \
	  $(TRIAL_RESULTS)/6_0_trial_blockers.txt
	for round in 1 2 3; do \
	  $(MAKE) --no-print-directory trial-edit-run && \
	  if $(MAKE) --no-print-directory trial-route-run; then exit 0; fi; \
	  test -s $(TRIAL_RESULTS)/6_0_trial_drc.rpt || exit 1; \
	  grep -o 'net:[^ ]*' $(TRIAL_RESULTS)/6_0_trial_drc.rpt | cut -c5- | sort -u \
	    | grep -vxF -f $(TRIAL_RESULTS)/6_0_trial_nets.txt >> $(TRIAL_RESULTS)/6_0_trial_blockers.txt; \
	  echo "trial: round $$round left markers, the nets they name are routed again"; \
	done; exit 1
	$(MAKE) --no-print-directory trial-report

trial-edit-run:
	$(ORFS) FLOW_VARIANT=trial NUM_CORES=$(TRIAL_THREADS) RUN_LOG_NAME_STEM=6_0_trial \
	  RUN_SCRIPT=$(CURDIR)/eco/trial/trial_eco.tcl run
	test -s $(TRIAL_RESULTS)/6_0_trial.odb

trial-route-run:
	rm -f $(TRIAL_RESULTS)/6_1_* $(TRIAL_RESULTS)/6_final.*
	MIN_ROUTING_LAYER=$(TRIAL_MIN_LAYER) MAX_ROUTING_LAYER=$(TRIAL_MAX_LAYER) \
	  openroad -python -threads $(TRIAL_THREADS) -exit eco/trial/trial_route.py \
	  $(TRIAL_RESULTS)/6_0_trial.odb $(TRIAL_RESULTS)/6_1_fill.odb \
	  > $(FLOW_WORK)/logs/ihp-sg13g2/rosarno_drx/trial/6_0_trial_route.log 2>&1 || \
	  { grep -a '^trial_route' $(FLOW_WORK)/logs/ihp-sg13g2/rosarno_drx/trial/6_0_trial_route.log; exit 1; }
	grep -a '^trial_route' $(FLOW_WORK)/logs/ihp-sg13g2/rosarno_drx/trial/6_0_trial_route.log

trial-report:
	test -s $(TRIAL_RESULTS)/6_1_fill.odb
	cp $(TRIAL_RESULTS)/6_eco_in.sdc $(TRIAL_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=trial NUM_CORES=$(TRIAL_THREADS) do-6_report do-gds
	test -s $(TRIAL_RESULTS)/6_final.gds

trial-signoff:
	signoff run signoff/rosarno_drx_trial.toml -j $(TRIAL_THREADS) --out build/trial/signoff
