# Release 1.5: data-enable polarity and ID 32'h5244_5803, in metal alone on
# release 1.4's final database
# 'make de' builds the patched copy (release 1.2's patches, then
# eco/de/rtl.patch and eco/de/tb.patch) and its synthesis, edits the routed
# database with spare cells (eco/de/de_eco.tcl), routes the touched nets with
# every other wire held (eco/trial/trial_route.py), writes the flow's report
# and GDS in the variant 'de', and signs it off with signoff/rosarno_drx_de.toml.
DE_SRC     = build/de/src
DE_FLOW    = build/de/flow
DE_FROM   ?= $(FLOW_WORK)/results/ihp-sg13g2/rosarno_drx/sync
DE_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/rosarno_drx/de
DE_LOGS    = $(FLOW_WORK)/logs/ihp-sg13g2/rosarno_drx/de
DE_THREADS ?= 6
DE_MIN_LAYER := $(shell sed -n 's/^export MIN_ROUTING_LAYER *= *//p' flow/config.mk)
DE_MAX_LAYER := $(shell sed -n 's/^export MAX_ROUTING_LAYER *= *//p' flow/config.mk)
.PHONY: de de-src de-synth de-layout de-edit-run de-route-run de-report de-signoff

de: de-synth de-layout de-signoff

# The copy is made afresh every time, so a patch that no longer applies
# exactly (no fuzz) stops the build.
de-src:
	rm -rf $(DE_SRC)
	mkdir -p $(DE_SRC)
	cp -r rtl tb $(DE_SRC)/
	for patch in eco/rtl.patch eco/tb.patch eco/de/rtl.patch eco/de/tb.patch; do \
	  patch -d $(DE_SRC) -p1 --batch --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 -c 'import json, sys; \
	  design = json.load(open("design.json")); \
	  copy = lambda paths: ["$(DE_SRC)/" + path for path in paths]; \
	  design["files"] = copy(design["files"]); \
	  design["bench"]["files"] = copy(design["bench"]["files"]); \
	  design["bench"]["inc"] = copy(design["bench"]["inc"]); \
	  json.dump(design, sys.stdout, indent=2); print()' > $(DE_SRC)/design.json

DE_VERILOG = $(addprefix $(CURDIR)/$(DE_SRC)/,$(shell python3 -c \
  "import json; print(' '.join(json.load(open('design.json'))['files']))"))

de-synth: FLOW_WORK = $(DE_FLOW)
de-synth: de-src
	$(ORFS) VERILOG_FILES="$(DE_VERILOG)" synth
	test -s $(DE_FLOW)/results/ihp-sg13g2/rosarno_drx/base/1_2_yosys.v

# The edit runs again with every net whose base wire covers a pin of the
# spares in use (eco/trial/pin_blockers.py), and after a routing round with
# markers, with the nets that the markers name, for three rounds at most.
de-layout:
	test -s $(DE_FROM)/6_final.odb
	mkdir -p $(DE_RESULTS) $(DE_LOGS)
	rm -f $(DE_RESULTS)/6_*
	cp $(DE_FROM)/6_final.odb $(DE_RESULTS)/6_eco_in.odb
	cp $(firstword $(wildcard $(DE_FROM)/6_final.sdc $(DE_FROM)/6_1_fill.sdc)) $(DE_RESULTS)/6_eco_in.sdc
	$(MAKE) --no-print-directory de-edit-run
	openroad -python -exit eco/trial/pin_blockers.py $(DE_RESULTS)/6_0_de.odb \
	  $(DE_RESULTS)/6_0_de_blockers.txt
	for round in 1 2 3; do \
	  $(MAKE) --no-print-directory de-edit-run && \
	  if $(MAKE) --no-print-directory de-route-run; then exit 0; fi; \
	  test -s $(DE_RESULTS)/6_0_de_drc.rpt || exit 1; \
	  grep -o 'net:[^ ]*' $(DE_RESULTS)/6_0_de_drc.rpt | cut -c5- | sort -u \
	    | grep -vxF -f $(DE_RESULTS)/6_0_de_nets.txt >> $(DE_RESULTS)/6_0_de_blockers.txt; \
	  echo "de: round $$round left markers, the nets they name are routed again"; \
	done; exit 1
	$(MAKE) --no-print-directory de-report

de-edit-run:
	$(ORFS) FLOW_VARIANT=de NUM_CORES=$(DE_THREADS) RUN_LOG_NAME_STEM=6_0_de \
	  RUN_SCRIPT=$(CURDIR)/eco/de/de_eco.tcl run
	test -s $(DE_RESULTS)/6_0_de.odb

de-route-run:
	rm -f $(DE_RESULTS)/6_1_* $(DE_RESULTS)/6_final.*
	MIN_ROUTING_LAYER=$(DE_MIN_LAYER) MAX_ROUTING_LAYER=$(DE_MAX_LAYER) ECO_STEM=6_0_de \
	  openroad -python -threads $(DE_THREADS) -exit eco/trial/trial_route.py \
	  $(DE_RESULTS)/6_0_de.odb $(DE_RESULTS)/6_1_fill.odb \
	  > $(DE_LOGS)/6_0_de_route.log 2>&1 || \
	  { grep -a '^trial_route' $(DE_LOGS)/6_0_de_route.log; exit 1; }
	grep -a '^trial_route' $(DE_LOGS)/6_0_de_route.log

de-report:
	test -s $(DE_RESULTS)/6_1_fill.odb
	cp $(DE_RESULTS)/6_eco_in.sdc $(DE_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=de NUM_CORES=$(DE_THREADS) do-6_report do-gds
	test -s $(DE_RESULTS)/6_final.gds

de-signoff:
	SIGNOFF_CONFIG=signoff/rosarno_drx_de.toml FINAL_VARIANT=de OWN_BUILD=build/de \
	  DRX_ID="32'h5244_5803" MASK_START=$(DE_FROM)/6_final.gds \
	  MASK_BAD_START=$(FLOW_WORK)/results/ihp-sg13g2/rosarno_drx/eco/6_final.gds bash scripts/signoff.sh
