# Hand-off views of rosarno_drx, included by the top Makefile
HANDOFF_SOURCE ?= build/flow/results/ihp-sg13g2/rosarno_drx/eco
HANDOFF_WORK   ?= build/handoff
HANDOFF_VIEWS  ?= $(HANDOFF_WORK)/views
HANDOFF_LOGS   ?= $(HANDOFF_WORK)/logs
HANDOFF_THREADS ?= 1

# parasitics
# extract runs OpenRCX on the routed wires. placement is for trying the
# target on a database that has no routing yet.
HANDOFF_PARASITICS ?= extract
HANDOFF_RCX_RULES  ?= $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# corner libraries
HANDOFF_STDCELL_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
HANDOFF_SRAM_LIB    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
HANDOFF_SRAMS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
HANDOFF_LIBS_SLOW = $(HANDOFF_STDCELL_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach cell,$(HANDOFF_SRAMS),$(HANDOFF_SRAM_LIB)/$(cell)_slow_1p08V_125C.lib)
HANDOFF_LIBS_FAST = $(HANDOFF_STDCELL_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach cell,$(HANDOFF_SRAMS),$(HANDOFF_SRAM_LIB)/$(cell)_fast_1p32V_m55C.lib)
HANDOFF_LIBS_TYP = $(HANDOFF_STDCELL_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach cell,$(HANDOFF_SRAMS),$(HANDOFF_SRAM_LIB)/$(cell)_typ_1p20V_25C.lib)

# views
HANDOFF_CORNERS = slow fast typ
HANDOFF_MODES   = func shift
handoff_stem = $(HANDOFF_VIEWS)/rosarno_drx
handoff_physical = $(addprefix $(handoff_stem),.lef .v _physical.v _power.v)
handoff_constraints = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_VIEWS)/$(mode).sdc)
HANDOFF_FILES = $(handoff_stem).gds $(handoff_physical) \
  $(foreach corner,$(HANDOFF_CORNERS),$(handoff_stem)_$(corner).spef $(handoff_stem)_$(corner).lib) \
  $(handoff_constraints) $(foreach mode,$(HANDOFF_MODES),$(handoff_stem)_$(mode).sdc)

handoff_odb = $(HANDOFF_SOURCE)/6_final.odb
handoff_run = FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) HANDOFF_THREADS=$(HANDOFF_THREADS) \
  HANDOFF_ODB=$(abspath $(handoff_odb)) HANDOFF_VIEWS=$(abspath $(HANDOFF_VIEWS)) \
  HANDOFF_LIBS_SLOW="$(HANDOFF_LIBS_SLOW)" HANDOFF_LIBS_FAST="$(HANDOFF_LIBS_FAST)" \
  HANDOFF_LIBS_TYP="$(HANDOFF_LIBS_TYP)" \
  HANDOFF_PARASITICS=$(HANDOFF_PARASITICS) HANDOFF_RCX_RULES=$(HANDOFF_RCX_RULES)
handoff_session = bash scripts/handoff/handoff.sh session
handoff_scripts = flow/handoff.mk scripts/handoff/handoff.sh

.PHONY: handoff
handoff: $(HANDOFF_FILES)
	@rm -f $(HANDOFF_VIEWS)/manifest.tsv
	@$(handoff_run) $(handoff_session) readback $(abspath $(HANDOFF_LOGS))/readback.log
	@$(handoff_run) bash scripts/handoff/handoff.sh manifest $(HANDOFF_VIEWS) $(HANDOFF_SOURCE) \
	  $(notdir $(HANDOFF_FILES))

# A results file that is not there stops the target by name.
$(HANDOFF_SOURCE)/6_final.%:
	@test -e $@ || { echo "handoff: $@ is missing"; exit 1; }

$(handoff_stem).gds: $(HANDOFF_SOURCE)/6_final.gds
	@mkdir -p $(@D)
	@test -s $< || { echo "handoff: $< is empty"; exit 1; }
	cp $< $@

$(handoff_physical) &: $(handoff_odb) scripts/handoff/physical.tcl $(handoff_scripts)
	@$(handoff_run) $(handoff_session) physical $(abspath $(HANDOFF_LOGS))/physical.log $(abspath $(handoff_physical))

$(handoff_stem)_%.spef $(handoff_stem)_%.lib: $(handoff_odb) constraints/func.sdc scripts/handoff/corner.tcl \
    $(handoff_scripts)
	@$(handoff_run) HANDOFF_CORNER=$* HANDOFF_SDC=$(abspath constraints/func.sdc) \
	  $(handoff_session) corner $(abspath $(HANDOFF_LOGS))/corner_$*.log \
	  $(abspath $(handoff_stem)_$*.spef $(handoff_stem)_$*.lib)

$(foreach mode,$(HANDOFF_MODES),$(handoff_stem)_$(mode).sdc): $(handoff_stem)_%.sdc: constraints/%.sdc \
    $(handoff_odb) $(handoff_stem)_slow.spef $(handoff_stem)_fast.spef scripts/handoff/mode.tcl $(handoff_scripts)
	@$(handoff_run) HANDOFF_MODE=$* HANDOFF_SDC=$(abspath $<) HANDOFF_OUTPUT=$(abspath $@) \
	  $(handoff_session) mode $(abspath $(HANDOFF_LOGS))/mode_$*.log $(abspath $@)

$(handoff_constraints): $(HANDOFF_VIEWS)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@
