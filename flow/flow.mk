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
