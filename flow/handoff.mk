# HAND-OFF VIEWS
# The views of the top and its tile abstracts, written from the final databases into one folder. Each
# session writes one view, and its log goes to the work folder. HANDOFF_TILE and HANDOFF_TOP can name
# other folders that hold final databases, for views of a database that this build did not make.
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff-work
HANDOFF_TILE ?= $(T)
HANDOFF_TOP ?= $(X)
HANDOFF_CORNERS := slow fast typ
HANDOFF_MODES := func shift
HANDOFF_SCRIPTS := $(OPENROAD_COMMON) $(EXTRACT) flow/handoff.tcl
HANDOFF_TILE_VIEWS := $(HANDOFF_TILE)/$(TILE).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE)/$(TILE)_$(corner).lib)

#   $(1) level, $(2) name of the session, $(3) folder of the level's final database, $(4) settings
define handoff_session
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	@echo "handoff $(2)"
	@start=$$(date +%s); \
	  LEVEL=$(1) THREADS=$(THREADS) OUT=$(3) TILE_OUT=$(HANDOFF_TILE) TOP_OUT=$(HANDOFF_TOP) \
	  HANDOFF=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) $(4) \
	  $(OPENROAD) -no_init -exit -threads $(THREADS) flow/handoff.tcl > $(HANDOFF_WORK)/$(2).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(2).log; exit 1; }; \
	  echo "$(2) $$(( $$(date +%s) - start ))" >> $(HANDOFF_WORK)/run_times.txt
endef

define handoff_corner
$(HANDOFF)/$(TILE)_$(1).spef: $(HANDOFF_TILE)/final.odb $(call stamped,$(HANDOFF_SCRIPTS) flow/$(TILE).tcl)
	$$(call handoff_session,$(TILE),$(TILE)_$(1)_spef,$(HANDOFF_TILE),VIEW=spef CORNER=$(1))

$(HANDOFF)/$(TOP)_$(1).spef: $(HANDOFF_TOP)/final.odb $(HANDOFF_TILE_VIEWS) $(call stamped,$(HANDOFF_SCRIPTS) flow/$(TOP).tcl)
	$$(call handoff_session,$(TOP),$(TOP)_$(1)_spef,$(HANDOFF_TOP),VIEW=spef CORNER=$(1))

$(HANDOFF)/$(TOP)_$(1).lib $(HANDOFF)/$(TOP)_$(1)_early.lib &: $(HANDOFF)/$(TOP)_$(1).spef $(HANDOFF)/$(TOP).func.sdc
	$$(call handoff_session,$(TOP),$(TOP)_$(1)_lib,$(HANDOFF_TOP),VIEW=lib CORNER=$(1))
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(corner))))

define handoff_mode
$(HANDOFF)/$(TOP).$(1).sdc: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).spef) \
  $(call stamped,constraints/$(TOP).$(1).sdc)
	$$(call handoff_session,$(TOP),$(TOP)_$(1)_sdc,$(HANDOFF_TOP),VIEW=sdc MODE=$(1))
	@! grep -n "/opt/\|source " $$@ || { echo "$$@ names a file of this installation"; exit 1; }
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode,$(mode))))

$(HANDOFF)/$(TOP).lef: $(HANDOFF_TOP)/final.odb $(call stamped,$(HANDOFF_SCRIPTS) flow/$(TOP).tcl flow/handoff_lef.py)
	$(call handoff_session,$(TOP),$(TOP)_lef,$(HANDOFF_TOP),VIEW=lef)
	$(PYTHON_EXE) flow/handoff_lef.py $(HANDOFF_WORK)/$(TOP).raw.lef $(HANDOFF_WORK)/$(TOP).pins.txt $@ \
	  > $(HANDOFF_WORK)/$(TOP)_lef_antennas.log
	@tail -1 $(HANDOFF_WORK)/$(TOP)_lef_antennas.log

$(HANDOFF)/$(TOP).v: $(HANDOFF_TOP)/final.odb $(call stamped,$(HANDOFF_SCRIPTS) flow/$(TOP).tcl)
	$(call handoff_session,$(TOP),$(TOP)_netlist,$(HANDOFF_TOP),VIEW=netlist)

$(HANDOFF)/$(TILE).v: $(HANDOFF_TILE)/final.odb $(call stamped,$(HANDOFF_SCRIPTS) flow/$(TILE).tcl)
	$(call handoff_session,$(TILE),$(TILE)_netlist,$(HANDOFF_TILE),VIEW=netlist)

# Layout and the tile's abstract are copied as the flow made them. The top's GDS holds the
# tiles, the kit's cells and the SRAMs.
$(HANDOFF)/$(TOP).gds: $(HANDOFF_TOP)/final.gds
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/$(TILE).lef: $(HANDOFF_TILE)/$(TILE).lef
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/$(TILE)_%.lib: $(HANDOFF_TILE)/$(TILE)_%.lib
	@mkdir -p $(@D)
	cp $< $@

HANDOFF_VIEWS := $(addprefix $(HANDOFF)/,$(TOP).gds $(TOP).lef $(TOP).v $(TILE).v $(TILE).lef) \
  $(foreach corner,$(HANDOFF_CORNERS),$(addprefix $(HANDOFF)/,$(TOP)_$(corner).lib $(TOP)_$(corner)_early.lib $(TOP)_$(corner).spef \
    $(TILE)_$(corner).spef $(TILE)_$(corner).lib)) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(TOP).$(mode).sdc)

handoff: $(HANDOFF_VIEWS)

SIGNOFF_STEPS += handoff

# CHECKS OF THE VIEWS
# Each Liberty view against the block at its corner, and the abstract against the layout. The fault
# run spoils a copy (unchanged files are links) and must fail for each of its faults.
HANDOFF_FAULT := $(HANDOFF_WORK)/fault

handoff-check: $(HANDOFF_VIEWS)
	THREADS=$(THREADS) $(PYTHON_EXE) scripts/check_views.py $(HANDOFF) $(HANDOFF_WORK)/check

handoff-check-fault: $(HANDOFF_VIEWS)
	rm -rf $(HANDOFF_FAULT)
	mkdir -p $(HANDOFF_FAULT)/views
	cp -rs $(abspath $(HANDOFF))/. $(HANDOFF_FAULT)/views/
	$(PYTHON_EXE) tests/cases/views_faults.py $(HANDOFF_FAULT)/views
	! THREADS=$(THREADS) VIEWS_CORNERS=fast $(PYTHON_EXE) scripts/check_views.py $(HANDOFF_FAULT)/views $(HANDOFF_FAULT)/check \
	  > $(HANDOFF_FAULT)/check.log 2>&1
	grep -m 20 "^FAIL" $(HANDOFF_FAULT)/check.log
	grep -q "^FAIL fast: \S* hold slack .* in the view against" $(HANDOFF_FAULT)/check.log
	grep -q "^FAIL abstract: pin hit_u_tdata\[0\] Metal3 .* is not a pin shape of the layout" $(HANDOFF_FAULT)/check.log
	grep -q "^FAIL abstract: the layout labels a pin apb_psel that the abstract lacks" $(HANDOFF_FAULT)/check.log

# POWER
# Both levels on the top bench's workload, at the typical corner.
POWER := $(BUILD)/power

power: $(addprefix $(HANDOFF)/,$(TOP).v $(TILE).v $(TOP)_typ.spef $(TILE)_typ.spef $(TOP).func.sdc)
	THREADS=$(THREADS) scripts/power.sh $(HANDOFF) $(POWER)

.PHONY: handoff handoff-check handoff-check-fault power
