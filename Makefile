#------------------------------------------------------------------------------
# Makefile
# Synthesis, floorplan and placement of the partition and the top
#------------------------------------------------------------------------------

include tools/tools.mk

#------------------------------------------------------------------------------
# Open tools
#------------------------------------------------------------------------------

# Layout picture: level, DEF, image, width in pixels, hidden layers, block LEF
picture = LEVEL=$(1) DEF=$(2) IMAGE=$(3) WIDTH=$(4) HIDDEN='$(5)' $(if $(6),BLOCK_LEF=$(6)) QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl

# Early sign-off of a level on a DEF
signoff_early = signoff run signoff/$(1).toml --early $(2) --out $(3)

# Floorplan and scan check: level, DEF, block LEF
check_floorplan = LEVEL=$(1) DEF=$(2) $(if $(3),BLOCK_LEF=$(3) BLOCK_LIB=$(4)) openroad -no_splash -exit scripts/check_floorplan.tcl

RTL    := $(sort $(wildcard rtl/*.sv))
LEVELS := dre_stripe dre_top

.PHONY: all synth floorplan place check check-cases figures early FORCE
.PHONY: $(foreach level,$(LEVELS),synth-$(level) floorplan-$(level) place-$(level) check-$(level) early-$(level))
.DELETE_ON_ERROR:
.SECONDARY:

all: place

synth:     $(foreach level,$(LEVELS),synth-$(level))
floorplan: $(foreach level,$(LEVELS),floorplan-$(level))
place:     $(foreach level,$(LEVELS),place-$(level))
check:     $(foreach level,$(LEVELS),check-$(level))
early:     $(foreach level,$(LEVELS),early-$(level))

#------------------------------------------------------------------------------
# Content keys
#------------------------------------------------------------------------------

# A stage's key holds a hash of its inputs' contents, of its command line and
# of its own section of the level's settings. It is rewritten only when that
# hash changes, so a stage runs again on new contents and never on dates.
section = awk -v title='\# $(1)' '/^\#-+$$/ { ruled = !ruled; next } ruled { head = $$0; next } head == title' $(2)

define key
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; $(if $(2),$(2);) } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

#------------------------------------------------------------------------------
# Partition views for the top
#------------------------------------------------------------------------------

# The top is placed on the placed partition's abstract, or with
# ABSTRACT=provisional on one made from the partition's floorplan and netlist.
ABSTRACT ?= placed
ifeq ($(ABSTRACT),provisional)
VIEWS := build/dre_top/provisional
VIEW_SOURCE := build/dre_stripe/5_grid.odb
else
VIEWS := build/dre_stripe/views
VIEW_SOURCE := build/dre_stripe/7_repair.odb
endif
BLOCK_LEF := $(VIEWS)/dre_stripe.lef
BLOCK_LIB := $(VIEWS)/dre_stripe_slow.lib

$(VIEWS)/key: $(VIEW_SOURCE) flow/abstract.tcl constraints/dre_stripe/func.sdc constraints/dre_stripe/partition.sdc FORCE
	$(call key,$(call layout,dre_stripe,flow/abstract.tcl))

$(VIEWS)/dre_stripe.lef $(VIEWS)/dre_stripe_slow.lib &: $(VIEWS)/key
	for corner in slow typ fast; do \
	    VIEWS=$(VIEWS) SOURCE=$(VIEW_SOURCE) CORNER=$$corner $(call layout,dre_stripe,flow/abstract.tcl) > $(VIEWS)/$$corner.log 2>&1 || exit 1; \
	done

#------------------------------------------------------------------------------
# Synthesis
#------------------------------------------------------------------------------

# Lint reads the kit cells that the RTL instantiates as ports alone
LINT_CELLS := sg13g2_slgcp_1 sg13g2_mux2_1 RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

build/dre_stripe/lint/cells.sv: scripts/cell_ports.py
	@mkdir -p $(@D)
	python3 scripts/cell_ports.py $@ $(LINT_CELLS)

SYNTH_VIEWS_dre_stripe :=
SYNTH_VIEWS_dre_top    := $(BLOCK_LIB)

define synthesis
build/$(1)/synth/key: $(RTL) tools/synth.tcl tools/tools.mk $(wildcard constraints/$(1)/*.sdc) $(SYNTH_VIEWS_$(1)) FORCE
	$$(call key,$$(call synthesize,$(1),constraints/$(1)/func.sdc,build/$(1)/synth/$(1).v,build/$(1)/synth,$(RTL) $(SYNTH_VIEWS_$(1))))

build/$(1)/synth/$(1).v: build/$(1)/synth/key build/dre_stripe/lint/cells.sv
	$$(call lint,$(1),build/dre_stripe/lint/cells.sv,$(RTL)) > build/$(1)/synth/lint.log 2>&1 || (grep ERROR build/$(1)/synth/lint.log; exit 1)
	$$(call synthesize,$(1),constraints/$(1)/func.sdc,$$@,build/$(1)/synth,$(RTL) $(SYNTH_VIEWS_$(1))) > build/$(1)/synth/synth.log 2>&1

synth-$(1): build/$(1)/synth/$(1).v
endef
$(foreach level,$(LEVELS),$(eval $(call synthesis,$(level))))

#------------------------------------------------------------------------------
# Layout stages
#------------------------------------------------------------------------------

# Script, settings section and extra inputs of each stage
SCRIPT_1_floorplan = flow/floorplan.tcl
SCRIPT_2_macros    = flow/$(1)/macros.tcl
SCRIPT_3_pins      = flow/$(1)/pins.tcl
SCRIPT_4_scan      = flow/scan.tcl
SCRIPT_5_grid      = flow/$(1)/grid.tcl
SCRIPT_6_place     = flow/place.tcl
SCRIPT_7_repair    = flow/repair.tcl

SECTION_1_floorplan = Floorplan
SECTION_2_macros    = Macros
SECTION_3_pins      = Pins
SECTION_4_scan      = Scan
SECTION_5_grid      = Power grid
SECTION_6_place     = Placement
SECTION_7_repair    = Placement

INPUT_1_floorplan = build/$(1)/synth/$(1).v $(wildcard constraints/$(1)/*.sdc)
INPUT_6_place     = $(wildcard constraints/$(1)/*.sdc)
INPUT_7_repair    = $(wildcard constraints/$(1)/*.sdc)

BLOCK_dre_stripe :=
BLOCK_dre_top    := $(BLOCK_LEF) $(BLOCK_LIB)

define stage
build/$(1)/$(2).key: $(3) $(call SCRIPT_$(2),$(1)) $(call INPUT_$(2),$(1)) flow/open.tcl $(BLOCK_$(1)) FORCE
	$$(call key,$$(call layout,$(1),$(call SCRIPT_$(2),$(1))),$$(call section,$(SECTION_$(2)),flow/$(1)/settings.tcl))

build/$(1)/$(2).odb: build/$(1)/$(2).key
	@mkdir -p build/$(1)/reports
	BLOCK_LEF=$(BLOCK_LEF) BLOCK_LIB=$(BLOCK_LIB) $$(call layout,$(1),$(call SCRIPT_$(2),$(1))) > build/$(1)/$(2).log 2>&1 || (tail -20 build/$(1)/$(2).log; exit 1)
endef
define stages
$(eval $(call stage,$(1),1_floorplan,))
$(eval $(call stage,$(1),2_macros,build/$(1)/1_floorplan.odb))
$(eval $(call stage,$(1),3_pins,build/$(1)/2_macros.odb))
$(eval $(call stage,$(1),4_scan,build/$(1)/3_pins.odb))
$(eval $(call stage,$(1),5_grid,build/$(1)/4_scan.odb))
$(eval $(call stage,$(1),6_place,build/$(1)/5_grid.odb))
$(eval $(call stage,$(1),7_repair,build/$(1)/6_place.odb))
floorplan-$(1): build/$(1)/5_grid.odb
place-$(1): build/$(1)/7_repair.odb
endef
$(foreach level,$(LEVELS),$(eval $(call stages,$(level))))

#------------------------------------------------------------------------------
# Checks and pictures
#------------------------------------------------------------------------------

define checks
check-$(1): build/$(1)/7_repair.odb
	$(call check_floorplan,$(1),build/$(1)/7_repair.def,$(if $(filter dre_top,$(1)),$(BLOCK_LEF)),$(BLOCK_LIB))

early-$(1): build/$(1)/7_repair.odb
	$(call signoff_early,$(1),build/$(1)/7_repair.def,build/signoff_early_$(1))

doc/figures/$(1)_placed.png: build/$(1)/7_repair.odb
	$(call picture,$(1),build/$(1)/7_repair.def,$$@,$(if $(filter dre_top,$(1)),720,360),$(if $(filter dre_top,$(1)),Metal1,Metal1 Metal2 Metal3 Metal4 Metal5),$(if $(filter dre_top,$(1)),$(BLOCK_LEF))) > build/$(1)/picture.log 2>&1
endef
$(foreach level,$(LEVELS),$(eval $(call checks,$(level))))

figures: $(foreach level,$(LEVELS),doc/figures/$(level)_placed.png)

# The floorplan check must fail on a partition pin moved to the north edge
check-cases:
	@mkdir -p build/dre_stripe
	! RULES=pins $(call check_floorplan,dre_stripe,tests/cases/dre_stripe_pin_north.def) > build/dre_stripe/check_case.log 2>&1
	grep 'FAIL  pins .*in_data\[0\] at' build/dre_stripe/check_case.log
