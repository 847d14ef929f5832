# Release 1.2 sync polarity: patched copy of the frozen sources, and its synthesis
SYNC_SRC  = build/sync/src
SYNC_FLOW = build/sync/flow

.PHONY: sync-src sync-synth

# The copy is made afresh every time, so a patch that no longer applies
# exactly (no fuzz) stops the build.
sync-src:
	rm -rf $(SYNC_SRC)
	mkdir -p $(SYNC_SRC)
	cp -r rtl tb $(SYNC_SRC)/
	patch -d $(SYNC_SRC) -p1 --batch --fuzz=0 --no-backup-if-mismatch < eco/rtl.patch
	patch -d $(SYNC_SRC) -p1 --batch --fuzz=0 --no-backup-if-mismatch < eco/tb.patch
	python3 -c 'import json, sys; \
	  design = json.load(open("design.json")); \
	  copy = lambda paths: ["$(SYNC_SRC)/" + path for path in paths]; \
	  design["files"] = copy(design["files"]); \
	  design["bench"]["files"] = copy(design["bench"]["files"]); \
	  design["bench"]["inc"] = copy(design["bench"]["inc"]); \
	  json.dump(design, sys.stdout, indent=2); print()' > $(SYNC_SRC)/design.json

# The base's synthesis on the copy. Its netlist is the reference of the
# ECO's equivalence check.
SYNC_VERILOG = $(addprefix $(CURDIR)/$(SYNC_SRC)/,$(shell python3 -c \
  "import json; print(' '.join(json.load(open('design.json'))['files']))"))

sync-synth: FLOW_WORK = $(SYNC_FLOW)
sync-synth: sync-src
	$(ORFS) VERILOG_FILES="$(SYNC_VERILOG)" synth
	test -s $(SYNC_FLOW)/results/ihp-sg13g2/rosarno_drx/base/1_2_yosys.v
