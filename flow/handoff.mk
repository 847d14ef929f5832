# Hand-off views of rosarno_drx, included by the top Makefile
#   make handoff RUN=r11 [HANDOFF_WORK=build/handoff] [HANDOFF_SOURCE=.../eco]
HANDOFF_SOURCE ?= $(or $(FLOW_WORK),build/flow)/results/ihp-sg13g2/rosarno_drx/eco
HANDOFF_WORK   ?= build/handoff
HANDOFF_VIEWS   = $(HANDOFF_WORK)/views
HANDOFF_LOGS    = $(HANDOFF_WORK)/logs
HANDOFF_CHECKS  = $(HANDOFF_WORK)/readback
HANDOFF_THREADS ?= 4
RUN ?=

# corner parasitics
# Sign-off extracts the routed wires once with the platform's rules and
# scales every capacitance by the corner's factor, leaving the resistance as
# extracted. Each corner's SPEF is scaled the same way.
HANDOFF_RCX_RULES ?= $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
HANDOFF_CAP_SCALE_slow = 1.12
HANDOFF_CAP_SCALE_typ  = 1.00
HANDOFF_CAP_SCALE_fast = 0.88

# A sign-off run's parasitics folder, when given, is compared value by value
# with the corner SPEFs. It must come from the same database.
HANDOFF_SIGNOFF_PARASITICS ?=
HANDOFF_SIGNOFF_CORNERS = slow=slow_1p08V_125C typ=typ_1p20V_25C fast=fast_1p32V_m40C

# corner libraries
HANDOFF_PLATFORM    = $(FLOW_HOME)/platforms/ihp-sg13g2
HANDOFF_STDCELL_LIB = $(HANDOFF_PLATFORM)/lib
HANDOFF_SRAM        = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
HANDOFF_SRAMS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
HANDOFF_LIBS_SLOW = $(HANDOFF_STDCELL_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach cell,$(HANDOFF_SRAMS),$(HANDOFF_SRAM)/lib/$(cell)_slow_1p08V_125C.lib)
HANDOFF_LIBS_FAST = $(HANDOFF_STDCELL_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach cell,$(HANDOFF_SRAMS),$(HANDOFF_SRAM)/lib/$(cell)_fast_1p32V_m55C.lib)
HANDOFF_LIBS_TYP = $(HANDOFF_STDCELL_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach cell,$(HANDOFF_SRAMS),$(HANDOFF_SRAM)/lib/$(cell)_typ_1p20V_25C.lib)
HANDOFF_CELL_LEFS = $(HANDOFF_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(foreach cell,$(HANDOFF_SRAMS),$(HANDOFF_SRAM)/lef/$(cell).lef)

# views
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES   = func shift
handoff_stem = $(HANDOFF_VIEWS)/rosarno_drx
handoff_physical = $(addprefix $(handoff_stem),.lef .v _physical.v _power.v _pins.tsv)
handoff_corners = $(foreach corner,$(HANDOFF_CORNERS),$(handoff_stem)_$(corner).spef $(handoff_stem)_$(corner).lib)
handoff_modes = $(foreach mode,$(HANDOFF_MODES),$(handoff_stem)_$(mode).sdc)
handoff_constraints = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_VIEWS)/constraints/$(mode).sdc)
handoff_results = $(addprefix $(HANDOFF_VIEWS)/stop_restart/,results.rst results.json)
handoff_spares = $(addprefix $(HANDOFF_VIEWS)/spares/,spare_figures.tsv spare_cells.tsv spare_report.rst)
HANDOFF_FILES = $(handoff_stem).gds $(handoff_physical) $(handoff_corners) $(handoff_modes) \
  $(handoff_constraints) $(handoff_results) $(handoff_spares)

handoff_odb = $(HANDOFF_SOURCE)/6_final.odb
handoff_run = HANDOFF_RESULTS=$(abspath $(HANDOFF_RESULTS)) HANDOFF_SPARES=$(abspath $(HANDOFF_SPARES)) FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) HANDOFF_THREADS=$(HANDOFF_THREADS) \
  HANDOFF_ODB=$(abspath $(handoff_odb)) HANDOFF_VIEWS=$(abspath $(HANDOFF_VIEWS)) \
  HANDOFF_LIBS_SLOW="$(HANDOFF_LIBS_SLOW)" HANDOFF_LIBS_FAST="$(HANDOFF_LIBS_FAST)" \
  HANDOFF_LIBS_TYP="$(HANDOFF_LIBS_TYP)" HANDOFF_CELL_LEFS="$(HANDOFF_CELL_LEFS)" \
  HANDOFF_RCX_RULES=$(HANDOFF_RCX_RULES) \
  HANDOFF_CAP_SCALES="$(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF_CAP_SCALE_$(corner)))" \
  HANDOFF_SIGNOFF_SPEFS="$(if $(HANDOFF_SIGNOFF_PARASITICS),$(foreach pair,$(HANDOFF_SIGNOFF_CORNERS),$(subst =,=$(abspath $(HANDOFF_SIGNOFF_PARASITICS))/,$(pair)).spef))"
handoff_session = bash scripts/handoff/handoff.sh session
handoff_scripts = flow/handoff.mk scripts/handoff/handoff.sh

# Every session runs on HANDOFF_THREADS threads, so the views are made one at
# a time even under make -j.
.NOTPARALLEL: handoff
.PHONY: handoff handoff-run handoff-readback handoff-doctored

handoff: handoff-run $(HANDOFF_FILES)
	@rm -f $(HANDOFF_VIEWS)/manifest.tsv
	@$(handoff_run) bash scripts/handoff/handoff.sh readback $(abspath $(HANDOFF_CHECKS))
	@$(handoff_run) bash scripts/handoff/handoff.sh manifest $(HANDOFF_VIEWS) $(HANDOFF_SOURCE) "$(RUN)" \
	  $(patsubst $(HANDOFF_VIEWS)/%,%,$(HANDOFF_FILES))

handoff-run:
	@test -n "$(RUN)" || { echo "handoff: name the run, as in make handoff RUN=r11"; exit 1; }

# the read-back checks alone, on views already written
handoff-readback:
	@$(handoff_run) bash scripts/handoff/handoff.sh readback $(abspath $(HANDOFF_CHECKS))

# each read-back check on a doctored copy of its view, where it must fail
handoff-doctored:
	@$(handoff_run) bash scripts/handoff/doctored.sh $(abspath $(HANDOFF_WORK)/doctored)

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
	@$(handoff_run) HANDOFF_CORNER=$* HANDOFF_CAP_SCALE=$(HANDOFF_CAP_SCALE_$*) \
	  HANDOFF_SDC=$(abspath constraints/func.sdc) \
	  $(handoff_session) corner $(abspath $(HANDOFF_LOGS))/corner_$*.log \
	  $(abspath $(handoff_stem)_$*.spef $(handoff_stem)_$*.lib)

$(handoff_modes): $(handoff_stem)_%.sdc: constraints/%.sdc \
    $(handoff_odb) $(handoff_stem)_slow.spef $(handoff_stem)_fast.spef scripts/handoff/mode.tcl $(handoff_scripts)
	@$(handoff_run) HANDOFF_MODE=$* HANDOFF_SDC=$(abspath $<) HANDOFF_OUTPUT=$(abspath $@) \
	  $(handoff_session) mode $(abspath $(HANDOFF_LOGS))/mode_$*.log $(abspath $@)

$(handoff_constraints): $(HANDOFF_VIEWS)/constraints/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# The stop-restart results of the run that made the database, which the own
# checks write under build/results (committed copies are made from them by
# 'make results' after a run).
HANDOFF_RESULTS ?= build/results/stop_restart
$(handoff_results): $(HANDOFF_VIEWS)/stop_restart/%: $(HANDOFF_RESULTS)/%
	@mkdir -p $(@D)
	cp $< $@

# The spare tables that the own checks wrote for the same database
HANDOFF_SPARES ?= build/results/spares
$(handoff_spares): $(HANDOFF_VIEWS)/spares/%: $(HANDOFF_SPARES)/%
	@mkdir -p $(@D)
	cp $< $@
