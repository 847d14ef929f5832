# Sync polarity ECO on release 1.1's routed database
# 'make sync-layout' edits, places and repairs (eco/sync_eco.tcl), then routes
# and fills (eco/sync_route.tcl, in two runs), and writes the flow's report and
# GDS, in the variant 'sync' beside the release's 'eco'.
SYNC_FROM    ?= $(FLOW_WORK)/results/ihp-sg13g2/rosarno_drx/eco
SYNC_RESULTS  = $(FLOW_WORK)/results/ihp-sg13g2/rosarno_drx/sync
.PHONY: sync-layout sync-edit sync-route

sync-layout: sync-edit sync-route

sync-edit:
	test -s $(SYNC_FROM)/6_final.odb
	mkdir -p $(SYNC_RESULTS)
	rm -f $(SYNC_RESULTS)/6_*
	cp $(SYNC_FROM)/6_final.odb $(SYNC_RESULTS)/6_eco_in.odb
	cp $(firstword $(wildcard $(SYNC_FROM)/6_final.sdc $(SYNC_FROM)/6_1_fill.sdc)) $(SYNC_RESULTS)/6_eco_in.sdc
	$(ORFS) FLOW_VARIANT=sync RUN_LOG_NAME_STEM=6_0_sync RUN_SCRIPT=$(CURDIR)/eco/sync_eco.tcl run
	test -s $(SYNC_RESULTS)/6_0_sync.odb

sync-route:
	test -s $(SYNC_RESULTS)/6_0_sync.odb
	rm -f $(SYNC_RESULTS)/6_0_sync_routed.odb $(SYNC_RESULTS)/6_1_* $(SYNC_RESULTS)/6_final.*
	$(ORFS) FLOW_VARIANT=sync RUN_LOG_NAME_STEM=6_0_sync_route RUN_SCRIPT=$(CURDIR)/eco/sync_route.tcl run
	test -s $(SYNC_RESULTS)/6_0_sync_routed.odb
	SYNC_FROM_ROUTED=1 $(ORFS) FLOW_VARIANT=sync RUN_LOG_NAME_STEM=6_0_sync_fill \
	  RUN_SCRIPT=$(CURDIR)/eco/sync_route.tcl run
	test -s $(SYNC_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=sync do-6_report do-gds
	test -s $(SYNC_RESULTS)/6_final.gds

# release run of the ECO
# From a clean checkout: the base flow and its ECO stage (release 1.1's
# database, whose stage is not run again when its database is in place with
# release 1.1's checksum), the patched copy and its synthesis, the ECO on the
# layout, then sign-off of the ECO's configuration with the release bars and
# the own checks on its final netlist. The base's verdict stands from release
# 1.1's run when the database has that run's checksum (eco/release_1.1.sha1);
# otherwise the base is signed off again first.
SYNC_BASE_ODB = $(FLOW_WORK)/results/ihp-sg13g2/rosarno_drx/eco/6_final.odb
.PHONY: sync-release
sync-release:
	test -n "$(RUN)" || { echo "make sync-release: name the run, RUN=rNN"; exit 1; }
	@echo "sync-release: run $(RUN) at commit $$(git rev-parse --short HEAD)"
	$(MAKE) finish
	@if [ -s $(SYNC_BASE_ODB) ] && [ "$$(sha1sum $(SYNC_BASE_ODB) | cut -c 1-12)" = "$$(cat eco/release_1.1.sha1)" ]; then \
	  echo "sync-release: the ECO stage's database is in place with release 1.1's checksum"; \
	else \
	  $(MAKE) eco || exit 1; \
	fi
	@built=$$(sha1sum $(SYNC_BASE_ODB) | cut -c 1-12); release=$$(cat eco/release_1.1.sha1); \
	if [ "$$built" = "$$release" ]; then \
	  echo "sync-release: base database sha1 $$built, as release 1.1's run, so its verdict stands"; \
	else \
	  echo "sync-release: base database sha1 $$built differs from release 1.1's $$release, so the base is signed off again"; \
	  bash scripts/signoff.sh || exit 1; \
	fi
	$(MAKE) sync-src
	$(MAKE) sync-synth
	$(MAKE) sync-layout
	SIGNOFF_CONFIG=signoff/rosarno_drx_sync.toml FINAL_VARIANT=sync OWN_BUILD=build/sync SIGNOFF_RELEASE=1 \
	  DRX_ID="32'h5244_5802" \
	  bash scripts/signoff.sh
