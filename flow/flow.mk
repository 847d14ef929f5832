# Physical design targets, included by the top Makefile
FLOW_WORK ?= build/flow
ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(FLOW_WORK))

.PHONY: synth floorplan place

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

# placement checks, floorplan targets and early sign-off
.PHONY: ci-flow
ci-flow:
	FLOW_WORK=$(FLOW_WORK) bash scripts/ci_flow.sh

# clock trees, routing and the final layout
.PHONY: cts grt route finish
cts:
	$(ORFS) cts

grt:
	$(ORFS) grt

route:
	$(ORFS) route

finish:
	$(ORFS) finish

# timing ECO on the routed database
# Each round repairs on the extracted wires, routes the changed nets
# globally from the base's own global routes, repairs slew, capacitance and
# hold there, and routes the design in detail again along those routes
# (flow/eco.tcl). A second round starts from the first one's routed result.
# 'make eco' runs ECO_ROUNDS rounds (one by default, since a round takes
# about 50 minutes at eight threads); 'make eco-round' runs one round from
# ECO_FROM into ECO_VARIANT.
ECO_FROM    ?= base
BASE_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/rosarno_drx/$(ECO_FROM)
ECO_VARIANT ?= eco
ECO_RESULTS  = $(FLOW_WORK)/results/ihp-sg13g2/rosarno_drx/$(ECO_VARIANT)
.PHONY: eco eco-round
ECO_ROUNDS ?= 1
eco:
	if [ "$(ECO_ROUNDS)" = 2 ]; then \
	  $(MAKE) --no-print-directory eco-round ECO_FROM=base ECO_VARIANT=eco1 ECO_REPORT=0 && \
	  $(MAKE) --no-print-directory eco-round ECO_FROM=eco1 ECO_VARIANT=eco; \
	else \
	  $(MAKE) --no-print-directory eco-round ECO_FROM=base ECO_VARIANT=eco; fi

ECO_REPORT ?= 1
eco-round:
	test -s $(firstword $(wildcard $(BASE_RESULTS)/6_final.odb $(BASE_RESULTS)/6_1_fill.odb) $(BASE_RESULTS)/6_final.odb)
	mkdir -p $(ECO_RESULTS)
	rm -f $(ECO_RESULTS)/6_*
	cp $(firstword $(wildcard $(BASE_RESULTS)/6_final.odb $(BASE_RESULTS)/6_1_fill.odb)) $(ECO_RESULTS)/6_eco_in.odb
	cp $(firstword $(wildcard $(BASE_RESULTS)/6_final.sdc $(BASE_RESULTS)/6_1_fill.sdc)) $(ECO_RESULTS)/6_eco_in.sdc
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) RUN_LOG_NAME_STEM=6_0_eco RUN_SCRIPT=$(CURDIR)/flow/eco.tcl run
	test -s $(ECO_RESULTS)/6_1_fill.odb
	if [ "$(ECO_REPORT)" = 1 ]; then \
	  $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds && test -s $(ECO_RESULTS)/6_final.gds; fi
