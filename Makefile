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

.PHONY: all synth floorplan place check check-cases figures early views gds chains FORCE
.PHONY: $(foreach level,$(LEVELS),synth-$(level) floorplan-$(level) place-$(level) check-$(level) early-$(level))
.PHONY: $(foreach level,$(LEVELS),cts-$(level) route-$(level) gds-$(level) chains-$(level))
.DELETE_ON_ERROR:
.SECONDARY:

all: handoff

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

# The top is built on the routed partition's views, or with ABSTRACT=placed
# on the placed partition's, or with ABSTRACT=provisional on views made from
# the partition's floorplan and netlist.
ABSTRACT ?= routed
ifeq ($(ABSTRACT),provisional)
VIEWS := build/dre_top/provisional
VIEW_SOURCE := build/dre_stripe/5_grid.odb
else ifeq ($(ABSTRACT),placed)
VIEWS := build/dre_top/placed
VIEW_SOURCE := build/dre_stripe/7_repair.odb
else
VIEWS := build/dre_stripe/views
VIEW_SOURCE := build/dre_stripe/11_finish.odb
VIEW_SPEF := build/dre_stripe/final/dre_stripe
endif
BLOCK_LEF := $(VIEWS)/dre_stripe.lef
BLOCK_LIB := $(VIEWS)/dre_stripe_slow.lib
PARTITION_LIBS := $(foreach corner,slow typ fast,$(VIEWS)/dre_stripe_$(corner).lib)

# One corner a session, each from its own copy of the functional constraints
# and each from that corner's parasitics
$(VIEWS)/key: $(VIEW_SOURCE) $(if $(VIEW_SPEF),$(foreach corner,slow typ fast,$(VIEW_SPEF)_$(corner).spef)) flow/abstract.tcl constraints/dre_stripe/func.sdc constraints/dre_stripe/partition.sdc FORCE
	$(call key,$(call layout,dre_stripe,flow/abstract.tcl))

$(VIEWS)/dre_stripe.lef $(PARTITION_LIBS) &: $(VIEWS)/key
	for corner in slow typ fast; do \
	    VIEWS=$(VIEWS) SOURCE=$(VIEW_SOURCE) $(if $(VIEW_SPEF),SPEF=$(VIEW_SPEF)_$$corner.spef) CORNER=$$corner $(call layout,dre_stripe,flow/abstract.tcl) > $(VIEWS)/$$corner.log 2>&1 || exit 1; \
	done

# The top's own views, for the chip, from its routed layout
TOP_VIEWS := build/dre_top/views

$(TOP_VIEWS)/key: build/dre_top/11_finish.odb $(foreach corner,slow typ fast,build/dre_top/final/dre_top_$(corner).spef) flow/abstract.tcl $(wildcard constraints/dre_top/*.sdc) $(PARTITION_LIBS) FORCE
	$(call key,$(call layout,dre_top,flow/abstract.tcl))

$(TOP_VIEWS)/dre_top.lef $(foreach corner,slow typ fast,$(TOP_VIEWS)/dre_top_$(corner).lib) &: $(TOP_VIEWS)/key
	@mkdir -p $(TOP_VIEWS)
	for corner in slow typ fast; do \
	    VIEWS=$(TOP_VIEWS) SOURCE=build/dre_top/11_finish.odb SPEF=build/dre_top/final/dre_top_$$corner.spef CORNER=$$corner \
	        BLOCK_LEF=$(BLOCK_LEF) BLOCK_LIB=$(BLOCK_LIB) $(call layout,dre_top,flow/abstract.tcl) > $(TOP_VIEWS)/$$corner.log 2>&1 || exit 1; \
	done

views: $(BLOCK_LEF) $(TOP_VIEWS)/dre_top.lef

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
SCRIPT_8_cts       = flow/cts.tcl
SCRIPT_9_cts_repair = flow/cts_repair.tcl
SCRIPT_10_route     = flow/route.tcl
SCRIPT_10_eco       = flow/eco.tcl
SCRIPT_11_finish    = flow/finish.tcl

SECTION_1_floorplan = Floorplan
SECTION_2_macros    = Macros
SECTION_3_pins      = Pins
SECTION_4_scan      = Scan
SECTION_5_grid      = Power grid
SECTION_6_place     = Placement
SECTION_7_repair    = Placement
SECTION_8_cts       = Clock tree
SECTION_9_cts_repair = Clock tree
SECTION_10_route     = Routing
SECTION_10_eco       = Routing
SECTION_11_finish    = Routing

INPUT_1_floorplan = $(2)/synth/$(1).v $(wildcard constraints/$(1)/*.sdc)
INPUT_6_place     = $(wildcard constraints/$(1)/*.sdc) flow/stitch.tcl flow/spares.tcl
INPUT_7_repair    = $(wildcard constraints/$(1)/*.sdc)
INPUT_8_cts       = $(wildcard constraints/$(1)/*.sdc)
INPUT_9_cts_repair = $(wildcard constraints/$(1)/*.sdc)
INPUT_10_route     = $(wildcard constraints/$(1)/*.sdc)
INPUT_10_eco       = $(wildcard constraints/$(1)/*.sdc)
INPUT_11_finish    = $(wildcard constraints/$(1)/*.sdc) flow/finish_steps.tcl

BLOCK_dre_stripe :=
BLOCK_dre_top    := $(BLOCK_LEF) $(BLOCK_LIB)

# One stage: level, stage, folder, environment, block views, extra inputs and
# a command that prints extra settings for the key
define stage
$(3)/$(2).key: $(if $(PREVIOUS_$(2)),$(3)/$(PREVIOUS_$(2)).odb) $(call SCRIPT_$(2),$(1)) $(call INPUT_$(2),$(1),$(3)) flow/open.tcl $(5) $(6) FORCE
	$$(call key,$(4) $$(call layout,$(1),$(call SCRIPT_$(2),$(1))),$$(call section,$(SECTION_$(2)),flow/$(1)/settings.tcl)$(7))

$(3)/$(2).odb: $(3)/$(2).key
	@mkdir -p $(3)/reports
	$(4) $$(call layout,$(1),$(call SCRIPT_$(2),$(1))) > $(3)/$(2).log 2>&1 || (tail -20 $(3)/$(2).log; exit 1)
endef

STAGES := 1_floorplan 2_macros 3_pins 4_scan 5_grid 6_place 7_repair 8_cts 9_cts_repair 10_route 10_eco 11_finish

PREVIOUS_2_macros     := 1_floorplan
PREVIOUS_3_pins       := 2_macros
PREVIOUS_4_scan       := 3_pins
PREVIOUS_5_grid       := 4_scan
PREVIOUS_6_place      := 5_grid
PREVIOUS_7_repair     := 6_place
PREVIOUS_8_cts        := 7_repair
PREVIOUS_9_cts_repair := 8_cts
PREVIOUS_10_route     := 9_cts_repair
PREVIOUS_10_eco       := 10_route
PREVIOUS_11_finish    := 10_eco

define stages
$(foreach name,$(STAGES),$(eval $(call stage,$(1),$(name),build/$(1),BLOCK_LEF=$(BLOCK_LEF) BLOCK_LIB=$(BLOCK_LIB),$(BLOCK_$(1)))))
floorplan-$(1): build/$(1)/5_grid.odb
place-$(1): build/$(1)/7_repair.odb
cts-$(1): build/$(1)/9_cts_repair.odb
route-$(1): build/$(1)/11_finish.odb
endef
$(foreach level,$(LEVELS),$(eval $(call stages,$(level))))

#------------------------------------------------------------------------------
# GDS and chain lists
#------------------------------------------------------------------------------

KIT_DIR   := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS     := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
KIT_LEFS  := $(KIT_DIR)/lef/sg13g2_tech.lef $(KIT_DIR)/lef/sg13g2_stdcell.lef $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
KIT_GDS   := $(KIT_DIR)/gds/sg13g2_stdcell.gds $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

# GDS merge in KLayout: level, DEF, GDS, more LEFs, more layouts
gds_merge = klayout -zz -r flow/gds.py -rd design=$(1) -rd source=$(2) -rd out=$(3) -rd tech=$(KIT_DIR)/sg13g2.lyt \
    -rd lefs="$(KIT_LEFS) $(4)" -rd layouts="$(KIT_GDS) $(5)"

# Chain list: level, DEF, list, block LEF, block chain list
chain_list = LEVEL=$(1) DEF=$(2) OUT=$(3) $(if $(4),BLOCK_LEF=$(4) BLOCK_CHAINS=$(5)) openroad -no_splash -exit scripts/chain_list.tcl

GDS_LEF_dre_stripe   :=
GDS_LEF_dre_top      := $(BLOCK_LEF)
GDS_CELLS_dre_stripe :=
GDS_CELLS_dre_top    := build/dre_stripe/final/dre_stripe.gds
CHAINS_dre_stripe    :=
CHAINS_dre_top       := build/dre_stripe/final/dre_stripe_chains.txt

# GDS, chain list and corner parasitics: level, folder, block LEF, block
# GDS and block chain list
define finals
$(2)/final/gds.key: $(2)/11_finish.odb flow/gds.py $(4) FORCE
	$$(call key,$$(call gds_merge,$(1),$(2)/final/$(1).def,$(2)/final/$(1).gds,$(3),$(4)))

$(2)/final/$(1).gds: $(2)/final/gds.key
	$$(call gds_merge,$(1),$(2)/final/$(1).def,$$@,$(3),$(4)) > $(2)/final/gds.log 2>&1 || (tail -5 $(2)/final/gds.log; exit 1)

$(2)/final/$(1)_chains.txt: $(2)/11_finish.odb scripts/chain_list.tcl $(5)
	$$(call chain_list,$(1),$(2)/final/$(1).def,$$@,$(3),$(5)) > $(2)/final/chains.log 2>&1 || (tail -5 $(2)/final/chains.log; exit 1)

# Slow, typical and fast parasitics from the nominal extraction of the
# finish stage
$(foreach corner,slow typ fast,$(2)/final/$(1)_$(corner).spef) &: $(2)/11_finish.odb scripts/spef_corners.py
	python3 scripts/spef_corners.py $(2)/final/$(1).spef $(2)/final/$(1)
endef

define handoff
$(call finals,$(1),build/$(1),$(GDS_LEF_$(1)),$(GDS_CELLS_$(1)),$(CHAINS_$(1)))

# The committed copy of the chain list
doc/chains/$(1).txt: build/$(1)/final/$(1)_chains.txt
	@mkdir -p $$(@D)
	cp $$< $$@

gds-$(1): build/$(1)/final/$(1).gds
chains-$(1): doc/chains/$(1).txt
endef
$(foreach level,$(LEVELS),$(eval $(call handoff,$(level))))

gds:    $(foreach level,$(LEVELS),gds-$(level))
chains: $(foreach level,$(LEVELS),chains-$(level))

#------------------------------------------------------------------------------
# Hand-off views
#------------------------------------------------------------------------------

# A mode's SDC written out whole: level, mode, DEF, folder, block LEF and Liberty
write_sdc = LEVEL=$(1) MODE=$(2) DEF=$(3) OUT=$(4) $(if $(5),BLOCK_LEF=$(5) BLOCK_LIB=$(6)) openroad -no_splash -exit scripts/write_sdc.tcl

MODES := func shift capture mbist

PARTITION_VIEWS := build/dre_stripe/views/dre_stripe.lef $(foreach corner,slow typ fast,build/dre_stripe/views/dre_stripe_$(corner).lib)
HANDOFF_dre_stripe := $(PARTITION_VIEWS)
HANDOFF_dre_top    := build/dre_top/views/dre_top.lef $(foreach corner,slow typ fast,build/dre_top/views/dre_top_$(corner).lib)

# GDS, DEF, netlists, SPEF, chain list and mode SDCs of a level, and the
# partition's LEF and Liberty, in build/handoff/LEVEL
define handoff_views
build/handoff/$(1)/manifest.txt: build/$(1)/final/$(1).gds build/$(1)/final/$(1)_chains.txt $(foreach corner,slow typ fast,build/$(1)/final/$(1)_$(corner).spef) scripts/write_sdc.tcl $(wildcard constraints/$(1)/*.sdc) $(HANDOFF_$(1)) $(if $(filter dre_top,$(1)),$(PARTITION_VIEWS))
	rm -rf $$(@D)
	mkdir -p $$(@D)
	cp $(foreach kind,.gds .def .v _power.v _slow.spef _typ.spef _fast.spef _chains.txt,build/$(1)/final/$(1)$(kind)) $(HANDOFF_$(1)) $$(@D)
	for mode in $(MODES); do \
	    $(call write_sdc,$(1),$$$$mode,build/$(1)/final/$(1).def,$$(@D),$(if $(filter dre_top,$(1)),$(BLOCK_LEF)),$(BLOCK_LIB)) > build/$(1)/final/write_sdc_$$$$mode.log 2>&1 \
	        || { tail -5 build/$(1)/final/write_sdc_$$$$mode.log; exit 1; }; \
	done
	cd $$(@D) && sha256sum $$$$(ls | grep -v manifest.txt) > manifest.txt

handoff-$(1): build/handoff/$(1)/manifest.txt
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_views,$(level))))

.PHONY: handoff $(foreach level,$(LEVELS),handoff-$(level))
handoff: $(foreach level,$(LEVELS),handoff-$(level))

#------------------------------------------------------------------------------
# Release 1.1: scene-cut ECO on the routed top
#------------------------------------------------------------------------------

# The patch applies to a copy of the sources, so that release 1.0's RTL and
# benches stay as they are and make still rebuilds release 1.0.
ECO_PATCH   := eco/scene_cut.patch
ECO_SOURCE  := build/eco/source
ECO_RTL     := $(addprefix $(ECO_SOURCE)/,$(RTL))
ECO_BUILD   := build/eco/dre_top
ECO_SYNTH   := build/eco/synth
ECO_ORIGINS := $(sort $(shell find rtl tb tests model -type f -not -name '*.pyc'))

$(ECO_SOURCE)/applied: $(ECO_PATCH) $(ECO_ORIGINS)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb tests model $(ECO_SOURCE)
	patch -s -p1 -d $(ECO_SOURCE) < $(ECO_PATCH)
	python3 $(ECO_SOURCE)/tests/gen_cases.py --out $(ECO_SOURCE)/tests/cases > $(ECO_SOURCE)/cases.log
	cd $(ECO_SOURCE) && find rtl tb tests model -type f | sort | xargs sha256sum > applied.new && mv applied.new applied

$(ECO_RTL): $(ECO_SOURCE)/applied ;

$(ECO_SYNTH)/key: $(ECO_RTL) tools/synth.tcl tools/tools.mk $(wildcard constraints/dre_top/*.sdc) $(BLOCK_LIB) FORCE
	$(call key,$(call synthesize,dre_top,constraints/dre_top/func.sdc,$(ECO_SYNTH)/dre_top.v,$(ECO_SYNTH),$(ECO_RTL) $(BLOCK_LIB)))

$(ECO_SYNTH)/dre_top.v: $(ECO_SYNTH)/key build/dre_stripe/lint/cells.sv
	$(call lint,dre_top,build/dre_stripe/lint/cells.sv,$(ECO_RTL)) > $(ECO_SYNTH)/lint.log 2>&1 || (grep ERROR $(ECO_SYNTH)/lint.log; exit 1)
	$(call synthesize,dre_top,constraints/dre_top/func.sdc,$@,$(ECO_SYNTH),$(ECO_RTL) $(BLOCK_LIB)) > $(ECO_SYNTH)/synth.log 2>&1

# The patched model's tests, against release 1.0's model where they compare
.PHONY: eco-model
eco-model: $(ECO_SOURCE)/applied
	DRE_RELEASE_MODEL=$(CURDIR)/model/dre_model.py python3 -m unittest discover -s $(ECO_SOURCE)/model

# CUT_THR = 0 must give release 1.0's behaviour exactly: release 1.0's RTL,
# renamed, and the patched RTL side by side on one stimulus, every output
# compared in every cycle
ECO_TOP_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/dre_top.json'))['files']))")
ECO_LOCKSTEP  := build/eco/lockstep

.PHONY: eco-lockstep
eco-lockstep: $(ECO_SOURCE)/applied
	rm -rf $(ECO_LOCKSTEP)
	python3 $(ECO_SOURCE)/tests/rename_release.py --source rtl --out $(ECO_LOCKSTEP)/release > /dev/null
	$(call simulate,$(ECO_LOCKSTEP),$$(tr '\n' ' ' < $(ECO_LOCKSTEP)/release/files.f) $(addprefix $(ECO_SOURCE)/,$(ECO_TOP_FILES) tb/dre_ahb_master.sv tb/dre_video_source.sv tb/dre_lockstep_tb.sv),dre_lockstep_tb,+cases=$(ECO_SOURCE)/tests/cases/) \
	    > $(ECO_LOCKSTEP)/run.log 2>&1 || true
	@grep -E '^run |^LOCKSTEP' $(ECO_LOCKSTEP)/run.log | tail -3
	@grep -q '^LOCKSTEP PASS' $(ECO_LOCKSTEP)/run.log

# Logic patch: the new netlist's changed cones against the routed netlist
KIT_LIBS_SLOW := $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)

$(ECO_BUILD)/patch.tcl: build/dre_top/11_finish.odb $(ECO_SYNTH)/dre_top.v scripts/eco_cones.py $(BLOCK_LIB)
	@mkdir -p $(@D)
	python3 scripts/eco_cones.py --routed build/dre_top/final/dre_top.v --new $(ECO_SYNTH)/dre_top.v \
	    --liberty $(KIT_LIBS_SLOW) --macro dre_stripe=$(BLOCK_LIB) --ignore-port 'scan_out*' \
	    --out $(ECO_BUILD)/patch.json --tcl $@ > $(ECO_BUILD)/patch.log 2>&1 || (tail -5 $(ECO_BUILD)/patch.log; exit 1)

# Stages on the routed top, each from the one before
ECO_STAGES := 1_edit 2_route 3_finish
ECO_INPUT_1_edit   := build/dre_top/11_finish.odb $(ECO_BUILD)/patch.tcl
ECO_INPUT_2_route  := $(ECO_BUILD)/1_edit.odb
ECO_INPUT_3_finish := $(ECO_BUILD)/2_route.odb flow/finish_steps.tcl

define eco_stage
$(ECO_BUILD)/$(1).key: $(ECO_INPUT_$(1)) flow/eco/$(2).tcl flow/open.tcl flow/dre_top/settings.tcl $(wildcard constraints/dre_top/*.sdc) $(BLOCK_LEF) $(BLOCK_LIB) FORCE
	$$(call key,$$(call layout,dre_top,flow/eco/$(2).tcl))

$(ECO_BUILD)/$(1).odb: $(ECO_BUILD)/$(1).key
	ECO_BUILD=$(ECO_BUILD) PATCH=$(ECO_BUILD)/patch.tcl BLOCK_LEF=$(BLOCK_LEF) BLOCK_LIB=$(BLOCK_LIB) \
	    $$(call layout,dre_top,flow/eco/$(2).tcl) > $(ECO_BUILD)/$(1).log 2>&1 || (tail -20 $(ECO_BUILD)/$(1).log; exit 1)
endef
$(eval $(call eco_stage,1_edit,edit))
$(eval $(call eco_stage,2_route,route))
$(eval $(call eco_stage,3_finish,finish))

# Hand-off files of the ECO'd top, as for release 1.0's
ECO_FINAL := $(ECO_BUILD)/final
ECO_VIEWS := $(ECO_BUILD)/views

$(foreach corner,slow typ fast,$(ECO_FINAL)/dre_top_$(corner).spef) &: $(ECO_BUILD)/3_finish.odb scripts/spef_corners.py
	python3 scripts/spef_corners.py $(ECO_FINAL)/dre_top.spef $(ECO_FINAL)/dre_top

$(ECO_FINAL)/gds.key: $(ECO_BUILD)/3_finish.odb flow/gds.py $(GDS_CELLS_dre_top) FORCE
	$(call key,$(call gds_merge,dre_top,$(ECO_FINAL)/dre_top.def,$(ECO_FINAL)/dre_top.gds,$(GDS_LEF_dre_top),$(GDS_CELLS_dre_top)))

$(ECO_FINAL)/dre_top.gds: $(ECO_FINAL)/gds.key
	$(call gds_merge,dre_top,$(ECO_FINAL)/dre_top.def,$@,$(GDS_LEF_dre_top),$(GDS_CELLS_dre_top)) > $(ECO_FINAL)/gds.log 2>&1 || (tail -5 $(ECO_FINAL)/gds.log; exit 1)

$(ECO_FINAL)/dre_top_chains.txt: $(ECO_BUILD)/3_finish.odb scripts/chain_list.tcl $(CHAINS_dre_top)
	$(call chain_list,dre_top,$(ECO_FINAL)/dre_top.def,$@,$(GDS_LEF_dre_top),$(CHAINS_dre_top)) > $(ECO_FINAL)/chains.log 2>&1 || (tail -5 $(ECO_FINAL)/chains.log; exit 1)

$(ECO_VIEWS)/key: $(ECO_BUILD)/3_finish.odb $(foreach corner,slow typ fast,$(ECO_FINAL)/dre_top_$(corner).spef) flow/abstract.tcl $(wildcard constraints/dre_top/*.sdc) $(PARTITION_LIBS) FORCE
	$(call key,$(call layout,dre_top,flow/abstract.tcl))

$(ECO_VIEWS)/dre_top.lef $(foreach corner,slow typ fast,$(ECO_VIEWS)/dre_top_$(corner).lib) &: $(ECO_VIEWS)/key
	@mkdir -p $(ECO_VIEWS)
	for corner in slow typ fast; do \
	    VIEWS=$(ECO_VIEWS) SOURCE=$(ECO_BUILD)/3_finish.odb SPEF=$(ECO_FINAL)/dre_top_$$corner.spef CORNER=$$corner \
	        BLOCK_LEF=$(BLOCK_LEF) BLOCK_LIB=$(BLOCK_LIB) $(call layout,dre_top,flow/abstract.tcl) > $(ECO_VIEWS)/$$corner.log 2>&1 || exit 1; \
	done

# Release 1.1's hand-off: the ECO'd top's views and release 1.0's partition
ECO_HANDOFF := build/handoff_1.1

$(ECO_HANDOFF)/dre_top/manifest.txt: $(ECO_FINAL)/dre_top.gds $(ECO_FINAL)/dre_top_chains.txt $(foreach corner,slow typ fast,$(ECO_FINAL)/dre_top_$(corner).spef) $(ECO_VIEWS)/dre_top.lef scripts/write_sdc.tcl $(wildcard constraints/dre_top/*.sdc) $(PARTITION_VIEWS)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(foreach kind,.gds .def .v _power.v _slow.spef _typ.spef _fast.spef _chains.txt,$(ECO_FINAL)/dre_top$(kind)) $(ECO_VIEWS)/dre_top.lef $(foreach corner,slow typ fast,$(ECO_VIEWS)/dre_top_$(corner).lib) $(@D)
	for mode in $(MODES); do \
	    $(call write_sdc,dre_top,$$mode,$(ECO_FINAL)/dre_top.def,$(@D),$(BLOCK_LEF),$(BLOCK_LIB)) > $(ECO_FINAL)/write_sdc_$$mode.log 2>&1 \
	        || { tail -5 $(ECO_FINAL)/write_sdc_$$mode.log; exit 1; }; \
	done
	cd $(@D) && sha256sum $$(ls | grep -v manifest.txt) > manifest.txt

$(ECO_HANDOFF)/dre_stripe/manifest.txt: build/handoff/dre_stripe/manifest.txt
	rm -rf $(@D)
	mkdir -p $(@D)
	cp build/handoff/dre_stripe/* $(@D)

# The ECO's cells on the spine, from the routed layout without fill
doc/figures/dre_top_eco_cells.png: $(ECO_BUILD)/3_finish.odb flow/picture.tcl
	AREA='880 1180 1460 1760' PINS=0 POWER=0 FILL=0 LABELS=groups LABEL_SIZE=12 \
	    HIGHLIGHT='eco_* u_solver.current_* u_solver.previous_* u_regs.cut_threshold*' \
	    CAPTION='dre_top release 1.1, routed: cells added by the ECO (eco_*) and new registers' \
	    $(call picture,dre_top,$(ECO_FINAL)/dre_top.def,$@,1600,Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2,$(BLOCK_LEF)) > $(ECO_BUILD)/picture.log 2>&1

.PHONY: eco-source eco-synth eco-edit eco-route eco
eco-source: $(ECO_SOURCE)/applied
eco-synth:  $(ECO_SYNTH)/dre_top.v
eco-edit:   $(ECO_BUILD)/1_edit.odb
eco-route:  $(ECO_BUILD)/2_route.odb
eco:        $(ECO_HANDOFF)/dre_top/manifest.txt $(ECO_HANDOFF)/dre_stripe/manifest.txt

#------------------------------------------------------------------------------
# Release 1.2: a new base with spare clusters
#------------------------------------------------------------------------------

# Release 1.1's sources laid out anew at both levels, with spare clusters, in
# folders of their own. The top is built on release 1.2's partition views.
R12                := build/r12
R12_VIEWS          := $(R12)/dre_stripe/views
R12_BLOCK_LEF      := $(R12_VIEWS)/dre_stripe.lef
R12_BLOCK_LIB      := $(R12_VIEWS)/dre_stripe_slow.lib
R12_PARTITION_LIBS := $(foreach corner,slow typ fast,$(R12_VIEWS)/dre_stripe_$(corner).lib)
R12_TOP_VIEWS      := $(R12)/dre_top/views
R12_HANDOFF        := build/handoff_1.2
R12_LAYOUT          = BUILD=$(R12)/$(1) CONSTRAINTS=$(R12_CONSTRAINTS_$(1)) SPARES=1 BLOCK_LEF=$(R12_BLOCK_LEF) BLOCK_LIB=$(R12_BLOCK_LIB)

# The partition's scan enable budget in shift counts the top's tree, and its
# views carry the scan enable's arcs through the SRAM enables' hold-off
R12_CONSTRAINTS_dre_stripe := constraints/r12/dre_stripe
R12_CONSTRAINTS_dre_top    := constraints/dre_top
R12_FREE_PINS_dre_stripe   := scan_en test_mode
R12_FREE_PINS_dre_top      := scan_en

R12_BLOCK_dre_stripe :=
R12_BLOCK_dre_top    := $(R12_BLOCK_LEF) $(R12_BLOCK_LIB)
R12_GDS_LEF_dre_stripe   :=
R12_GDS_LEF_dre_top      := $(R12_BLOCK_LEF)
R12_GDS_CELLS_dre_stripe :=
R12_GDS_CELLS_dre_top    := $(R12)/dre_stripe/final/dre_stripe.gds
R12_CHAINS_dre_stripe    :=
R12_CHAINS_dre_top       := $(R12)/dre_stripe/final/dre_stripe_chains.txt
R12_OWN_VIEWS_dre_stripe := $(R12_BLOCK_LEF) $(R12_PARTITION_LIBS)
R12_OWN_VIEWS_dre_top    := $(R12_TOP_VIEWS)/dre_top.lef $(foreach corner,slow typ fast,$(R12_TOP_VIEWS)/dre_top_$(corner).lib)
R12_HANDOFF_VIEWS_dre_stripe := $(R12_OWN_VIEWS_dre_stripe)
R12_HANDOFF_VIEWS_dre_top    := $(R12_OWN_VIEWS_dre_top)

define r12_level
$(R12)/$(1)/synth/key: $(ECO_RTL) tools/synth.tcl tools/tools.mk $(wildcard constraints/$(1)/*.sdc) $(filter %.lib,$(R12_BLOCK_$(1))) FORCE
	$$(call key,$$(call synthesize,$(1),constraints/$(1)/func.sdc,$(R12)/$(1)/synth/$(1).v,$(R12)/$(1)/synth,$(ECO_RTL) $(filter %.lib,$(R12_BLOCK_$(1)))))

$(R12)/$(1)/synth/$(1).v: $(R12)/$(1)/synth/key build/dre_stripe/lint/cells.sv
	$$(call lint,$(1),build/dre_stripe/lint/cells.sv,$(ECO_RTL)) > $(R12)/$(1)/synth/lint.log 2>&1 || (grep ERROR $(R12)/$(1)/synth/lint.log; exit 1)
	$$(call synthesize,$(1),constraints/$(1)/func.sdc,$$@,$(R12)/$(1)/synth,$(ECO_RTL) $(filter %.lib,$(R12_BLOCK_$(1)))) > $(R12)/$(1)/synth/synth.log 2>&1

$(foreach name,$(STAGES),$(eval $(call stage,$(1),$(name),$(R12)/$(1),$(call R12_LAYOUT,$(1)),$(R12_BLOCK_$(1)),$(wildcard $(R12_CONSTRAINTS_$(1))/*.sdc))))
$(call finals,$(1),$(R12)/$(1),$(R12_GDS_LEF_$(1)),$(R12_GDS_CELLS_$(1)),$(R12_CHAINS_$(1)))

# Each level's own views, one corner a session
$(R12)/$(1)/views/key: $(R12)/$(1)/11_finish.odb $(foreach corner,slow typ fast,$(R12)/$(1)/final/$(1)_$(corner).spef) flow/abstract.tcl $(wildcard constraints/$(1)/*.sdc $(R12_CONSTRAINTS_$(1))/*.sdc) $(filter %.lib,$(R12_BLOCK_$(1))) FORCE
	$$(call key,CONSTRAINTS=$(R12_CONSTRAINTS_$(1)) FREE_PINS='$(R12_FREE_PINS_$(1))' $$(call layout,$(1),flow/abstract.tcl))

$(R12_OWN_VIEWS_$(1)) &: $(R12)/$(1)/views/key
	for corner in slow typ fast; do \
	    VIEWS=$(R12)/$(1)/views SOURCE=$(R12)/$(1)/11_finish.odb SPEF=$(R12)/$(1)/final/$(1)_$$$$corner.spef CORNER=$$$$corner \
	        CONSTRAINTS=$(R12_CONSTRAINTS_$(1)) FREE_PINS='$(R12_FREE_PINS_$(1))' \
	        $(if $(R12_BLOCK_$(1)),BLOCK_LEF=$(R12_BLOCK_LEF) BLOCK_LIB=$(R12_BLOCK_LIB)) $$(call layout,$(1),flow/abstract.tcl) > $(R12)/$(1)/views/$$$$corner.log 2>&1 || exit 1; \
	done

# Spare list
$(R12)/$(1)/final/$(1)_spares.txt: $(R12)/$(1)/11_finish.odb scripts/spare_list.py
	python3 scripts/spare_list.py $(R12)/$(1)/final/$(1).def $$@

# Hand-off views
$(R12_HANDOFF)/$(1)/manifest.txt: $(R12)/$(1)/final/$(1).gds $(R12)/$(1)/final/$(1)_chains.txt $(R12)/$(1)/final/$(1)_spares.txt $(foreach corner,slow typ fast,$(R12)/$(1)/final/$(1)_$(corner).spef) scripts/write_sdc.tcl $(wildcard constraints/$(1)/*.sdc $(R12_CONSTRAINTS_$(1))/*.sdc) $(R12_HANDOFF_VIEWS_$(1))
	rm -rf $$(@D)
	mkdir -p $$(@D)
	cp $(foreach kind,.gds .def .v _power.v _slow.spef _typ.spef _fast.spef _chains.txt _spares.txt,$(R12)/$(1)/final/$(1)$(kind)) $(R12_HANDOFF_VIEWS_$(1)) $$(@D)
	for mode in $(MODES); do \
	    CONSTRAINTS=$(R12_CONSTRAINTS_$(1)) $(call write_sdc,$(1),$$$$mode,$(R12)/$(1)/final/$(1).def,$$(@D),$(R12_GDS_LEF_$(1)),$(R12_BLOCK_LIB)) > $(R12)/$(1)/final/write_sdc_$$$$mode.log 2>&1 \
	        || { tail -5 $(R12)/$(1)/final/write_sdc_$$$$mode.log; exit 1; }; \
	done
	cd $$(@D) && sha256sum $$$$(ls | grep -v manifest.txt) > manifest.txt

# Committed copies of the chain and spare lists
doc/chains/r12/$(1).txt: $(R12)/$(1)/final/$(1)_chains.txt
	@mkdir -p $$(@D)
	cp $$< $$@

doc/spares/$(1).txt: $(R12)/$(1)/final/$(1)_spares.txt
	@mkdir -p $$(@D)
	cp $$< $$@

r12-synth-$(1): $(R12)/$(1)/synth/$(1).v
r12-place-$(1): $(R12)/$(1)/7_repair.odb
r12-cts-$(1):   $(R12)/$(1)/9_cts_repair.odb
r12-route-$(1): $(R12)/$(1)/11_finish.odb
r12-handoff-$(1): $(R12_HANDOFF)/$(1)/manifest.txt
endef
$(foreach level,$(LEVELS),$(eval $(call r12_level,$(level))))

# Spare clusters on the routed layouts, without fill and wiring
doc/figures/dre_stripe_r12_spares.png: $(R12)/dre_stripe/11_finish.odb flow/picture.tcl
	PINS=0 POWER=0 FILL=0 HIGHLIGHT='spare_*' \
	    CAPTION='dre_stripe release 1.2, routed: spare clusters highlighted' \
	    $(call picture,dre_stripe,$(R12)/dre_stripe/final/dre_stripe.def,$@,1200,Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1) > $(R12)/dre_stripe/picture_spares.log 2>&1

doc/figures/dre_top_r12_spares.png: $(R12)/dre_top/11_finish.odb flow/picture.tcl
	PINS=0 POWER=0 FILL=0 HIGHLIGHT='spare_*' \
	    CAPTION='dre_top release 1.2, routed: spare clusters highlighted' \
	    $(call picture,dre_top,$(R12)/dre_top/final/dre_top.def,$@,1600,Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2,$(R12_BLOCK_LEF)) > $(R12)/dre_top/picture_spares.log 2>&1

.PHONY: r12 r12-lists r12-figures $(foreach level,$(LEVELS),r12-synth-$(level) r12-place-$(level) r12-cts-$(level) r12-route-$(level) r12-handoff-$(level))
r12: $(foreach level,$(LEVELS),r12-handoff-$(level))
r12-lists: $(foreach level,$(LEVELS),doc/chains/r12/$(level).txt doc/spares/$(level).txt)
r12-figures: doc/figures/dre_stripe_r12_spares.png doc/figures/dre_top_r12_spares.png

#------------------------------------------------------------------------------
# Release 1.3: scene-cut interrupt, metal-only on release 1.2's routed top
#------------------------------------------------------------------------------

# The second patch applies after the first, to a copy of its own
R13            := build/r13
R13_PATCH      := eco/scene_cut_irq.patch
R13_SOURCE     := $(R13)/source
R13_RTL        := $(addprefix $(R13_SOURCE)/,$(RTL))
R13_BUILD      := $(R13)/dre_top
R13_SYNTH      := $(R13)/synth

$(R13_SOURCE)/applied: $(R13_PATCH) $(ECO_SOURCE)/applied
	rm -rf $(R13_SOURCE)
	mkdir -p $(R13_SOURCE)
	cd $(ECO_SOURCE) && cp -r rtl tb tests model $(CURDIR)/$(R13_SOURCE)
	patch -s -p1 -d $(R13_SOURCE) < $(R13_PATCH)
	cd $(R13_SOURCE) && find rtl tb tests model -type f -not -name '*.pyc' | sort | xargs sha256sum > applied.new && mv applied.new applied

$(R13_RTL): $(R13_SOURCE)/applied ;

$(R13_SYNTH)/key: $(R13_RTL) tools/synth.tcl tools/tools.mk $(wildcard constraints/dre_top/*.sdc) $(R12_BLOCK_LIB) FORCE
	$(call key,$(call synthesize,dre_top,constraints/dre_top/func.sdc,$(R13_SYNTH)/dre_top.v,$(R13_SYNTH),$(R13_RTL) $(R12_BLOCK_LIB)))

$(R13_SYNTH)/dre_top.v: $(R13_SYNTH)/key build/dre_stripe/lint/cells.sv
	$(call lint,dre_top,build/dre_stripe/lint/cells.sv,$(R13_RTL)) > $(R13_SYNTH)/lint.log 2>&1 || (grep ERROR $(R13_SYNTH)/lint.log; exit 1)
	$(call synthesize,dre_top,constraints/dre_top/func.sdc,$@,$(R13_SYNTH),$(R13_RTL) $(R12_BLOCK_LIB)) > $(R13_SYNTH)/synth.log 2>&1

.PHONY: r13-source r13-synth
r13-source: $(R13_SOURCE)/applied
r13-synth:  $(R13_SYNTH)/dre_top.v

# The change on spare cells, checked against the new netlist on random values
R13_START := $(R12)/dre_top/11_finish.odb
R13_FINAL := $(R13_BUILD)/final

$(R13_BUILD)/patch.tcl $(R13_BUILD)/spare_use.txt &: $(R13_START) $(R12)/dre_top/final/dre_top_chains.txt $(R13_SYNTH)/dre_top.v scripts/spare_patch.py scripts/eco_cones.py scripts/def_reader.py $(R12_BLOCK_LIB)
	@mkdir -p $(R13_BUILD)
	python3 scripts/spare_patch.py --netlist $(R12)/dre_top/final/dre_top.v --def $(R12)/dre_top/final/dre_top.def \
	    --lef $(R12_BLOCK_LEF) --new $(R13_SYNTH)/dre_top.v --liberty $(KIT_LIBS_SLOW) --macro dre_stripe=$(R12_BLOCK_LIB) \
	    --chains $(R12)/dre_top/final/dre_top_chains.txt --table $(R13_BUILD)/spare_use.txt --tcl $(R13_BUILD)/patch.tcl \
	    > $(R13_BUILD)/patch.log 2>&1 || (tail -5 $(R13_BUILD)/patch.log; exit 1)

# Stages on release 1.2's routed top, each from the one before
R13_INPUT_1_edit   := $(R13_START) $(R13_BUILD)/patch.tcl
R13_INPUT_2_route  := $(R13_BUILD)/1_edit.odb
R13_INPUT_3_finish := $(R13_BUILD)/2_route.odb flow/finish_steps.tcl
R13_ENV             = R13_BUILD=$(R13_BUILD) START_DB=$(R13_START) PATCH=$(R13_BUILD)/patch.tcl BLOCK_LEF=$(R12_BLOCK_LEF) BLOCK_LIB=$(R12_BLOCK_LIB)

define r13_stage
$(R13_BUILD)/$(1).key: $(R13_INPUT_$(1)) flow/r13/$(2).tcl flow/open.tcl flow/dre_top/settings.tcl $(wildcard constraints/dre_top/*.sdc) $(R12_BLOCK_LEF) $(R12_BLOCK_LIB) FORCE
	$$(call key,$(R13_ENV) $$(call layout,dre_top,flow/r13/$(2).tcl))

$(R13_BUILD)/$(1).odb: $(R13_BUILD)/$(1).key
	$(R13_ENV) $$(call layout,dre_top,flow/r13/$(2).tcl) > $(R13_BUILD)/$(1).log 2>&1 || (tail -20 $(R13_BUILD)/$(1).log; exit 1)
endef
$(eval $(call r13_stage,1_edit,edit))
$(eval $(call r13_stage,2_route,route))
$(eval $(call r13_stage,3_finish,finish))

# Hand-off files of the release 1.3 top, as for release 1.2's
R13_VIEWS    := $(R13_BUILD)/views
R13_HANDOFF  := build/handoff_1.3
R13_OWN_VIEWS := $(R13_VIEWS)/dre_top.lef $(foreach corner,slow typ fast,$(R13_VIEWS)/dre_top_$(corner).lib)

$(foreach corner,slow typ fast,$(R13_FINAL)/dre_top_$(corner).spef) &: $(R13_BUILD)/3_finish.odb scripts/spef_corners.py
	python3 scripts/spef_corners.py $(R13_FINAL)/dre_top.spef $(R13_FINAL)/dre_top

$(R13_FINAL)/gds.key: $(R13_BUILD)/3_finish.odb flow/gds.py $(R12_GDS_CELLS_dre_top) FORCE
	$(call key,$(call gds_merge,dre_top,$(R13_FINAL)/dre_top.def,$(R13_FINAL)/dre_top.gds,$(R12_BLOCK_LEF),$(R12_GDS_CELLS_dre_top)))

$(R13_FINAL)/dre_top.gds: $(R13_FINAL)/gds.key
	$(call gds_merge,dre_top,$(R13_FINAL)/dre_top.def,$@,$(R12_BLOCK_LEF),$(R12_GDS_CELLS_dre_top)) > $(R13_FINAL)/gds.log 2>&1 || (tail -5 $(R13_FINAL)/gds.log; exit 1)

$(R13_FINAL)/dre_top_chains.txt: $(R13_BUILD)/3_finish.odb scripts/chain_list.tcl $(R12_CHAINS_dre_top)
	$(call chain_list,dre_top,$(R13_FINAL)/dre_top.def,$@,$(R12_BLOCK_LEF),$(R12_CHAINS_dre_top)) > $(R13_FINAL)/chains.log 2>&1 || (tail -5 $(R13_FINAL)/chains.log; exit 1)

# The spares used, from the change's table, and those left
$(R13_FINAL)/dre_top_spares_used.txt: $(R13_BUILD)/spare_use.txt $(R13_BUILD)/3_finish.odb
	cp $< $@

$(R13_FINAL)/dre_top_spares.txt: $(R13_BUILD)/3_finish.odb $(R13_BUILD)/spare_use.txt scripts/spare_list.py
	python3 scripts/spare_list.py $(R13_FINAL)/dre_top.def $@ --used $(R13_BUILD)/spare_use.txt

$(R13_VIEWS)/key: $(R13_BUILD)/3_finish.odb $(foreach corner,slow typ fast,$(R13_FINAL)/dre_top_$(corner).spef) flow/abstract.tcl $(wildcard constraints/dre_top/*.sdc) $(R12_PARTITION_LIBS) FORCE
	$(call key,FREE_PINS='$(R12_FREE_PINS_dre_top)' $(call layout,dre_top,flow/abstract.tcl))

$(R13_OWN_VIEWS) &: $(R13_VIEWS)/key
	@mkdir -p $(R13_VIEWS)
	for corner in slow typ fast; do \
	    VIEWS=$(R13_VIEWS) SOURCE=$(R13_BUILD)/3_finish.odb SPEF=$(R13_FINAL)/dre_top_$$corner.spef CORNER=$$corner \
	        FREE_PINS='$(R12_FREE_PINS_dre_top)' BLOCK_LEF=$(R12_BLOCK_LEF) BLOCK_LIB=$(R12_BLOCK_LIB) \
	        $(call layout,dre_top,flow/abstract.tcl) > $(R13_VIEWS)/$$corner.log 2>&1 || exit 1; \
	done

# Release 1.3's hand-off: the top's own views and release 1.2's partition
$(R13_HANDOFF)/dre_top/manifest.txt: $(R13_FINAL)/dre_top.gds $(R13_FINAL)/dre_top_chains.txt $(R13_FINAL)/dre_top_spares.txt $(R13_FINAL)/dre_top_spares_used.txt $(foreach corner,slow typ fast,$(R13_FINAL)/dre_top_$(corner).spef) scripts/write_sdc.tcl $(wildcard constraints/dre_top/*.sdc) $(R13_OWN_VIEWS)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(foreach kind,.gds .def .v _power.v _slow.spef _typ.spef _fast.spef _chains.txt _spares.txt _spares_used.txt,$(R13_FINAL)/dre_top$(kind)) $(R13_OWN_VIEWS) $(@D)
	for mode in $(MODES); do \
	    $(call write_sdc,dre_top,$$mode,$(R13_FINAL)/dre_top.def,$(@D),$(R12_BLOCK_LEF),$(R12_BLOCK_LIB)) > $(R13_FINAL)/write_sdc_$$mode.log 2>&1 \
	        || { tail -5 $(R13_FINAL)/write_sdc_$$mode.log; exit 1; }; \
	done
	cd $(@D) && sha256sum $$(ls | grep -v manifest.txt) > manifest.txt

$(R13_HANDOFF)/dre_stripe/manifest.txt: $(R12_HANDOFF)/dre_stripe/manifest.txt
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(R12_HANDOFF)/dre_stripe/* $(@D)

# Committed copies of the chain list and the spare tables
doc/chains/r13/dre_top.txt: $(R13_FINAL)/dre_top_chains.txt
	@mkdir -p $(@D)
	cp $< $@

doc/chains/r13/dre_stripe.txt: $(R12)/dre_stripe/final/dre_stripe_chains.txt
	@mkdir -p $(@D)
	cp $< $@

doc/spares/r13/dre_top_used.txt: $(R13_FINAL)/dre_top_spares_used.txt
	@mkdir -p $(@D)
	cp $< $@

doc/spares/r13/dre_top.txt: $(R13_FINAL)/dre_top_spares.txt
	@mkdir -p $(@D)
	cp $< $@

# The used spares and the rerouted nets on the routed top
doc/figures/dre_top_r13_spares.png: $(R13_BUILD)/3_finish.odb flow/picture.tcl
	AREA='680 1440 1300 1860' PINS=0 POWER=0 FILL=0 HIGHLIGHT="$$(awk '/^spare_/ {print $$1}' $(R13_BUILD)/spare_use.txt | tr '\n' ' ')" \
	    NETS="$$(tr '\n' ' ' < $(R13_BUILD)/reports/touched_nets.txt)" \
	    CAPTION='dre_top release 1.3, routed, west of the spine at the channel: used spares of clusters 05 and 20 and the rerouted nets' \
	    $(call picture,dre_top,$(R13_FINAL)/dre_top.def,$@,1600,Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2,$(R12_BLOCK_LEF)) > $(R13_BUILD)/picture.log 2>&1

.PHONY: r13-patch r13-edit r13-route r13-finish r13 r13-lists
r13-patch:  $(R13_BUILD)/patch.tcl
r13-edit:   $(R13_BUILD)/1_edit.odb
r13-route:  $(R13_BUILD)/2_route.odb
r13-finish: $(R13_BUILD)/3_finish.odb
r13:        $(R13_HANDOFF)/dre_top/manifest.txt $(R13_HANDOFF)/dre_stripe/manifest.txt
r13-lists:  doc/chains/r13/dre_top.txt doc/chains/r13/dre_stripe.txt doc/spares/r13/dre_top_used.txt doc/spares/r13/dre_top.txt

# Release 1.3 with IRQ_ENABLE[4] at 0 against release 1.2, whose RTL is
# release 1.1's, renamed, on frames that cut. Every output is compared in
# every cycle but bit 4 of the read data of IRQ_STATUS and IRQ_ENABLE, which
# the bench checks against its own model. R13_LOCKSTEP_DUT names another
# source folder for release 1.3's side.
R13_LOCKSTEP       := $(R13)/lockstep
R13_LOCKSTEP_DUT   := $(R13_SOURCE)
R13_LOCKSTEP_CASES := cut_scene cut_threshold

.PHONY: r13-lockstep
r13-lockstep: $(R13_SOURCE)/applied
	rm -rf $(R13_LOCKSTEP)
	python3 $(R13_SOURCE)/tests/rename_release.py --release 1.2 --source $(ECO_SOURCE)/rtl --out $(R13_LOCKSTEP)/release > /dev/null
	for case in $(R13_LOCKSTEP_CASES); do \
	    $(call simulate,$(R13_LOCKSTEP)/$$case,$$(tr '\n' ' ' < $(R13_LOCKSTEP)/release/files.f) $(addprefix $(R13_LOCKSTEP_DUT)/,$(ECO_TOP_FILES)) $(addprefix $(R13_SOURCE)/,tb/dre_ahb_master.sv tb/dre_video_source.sv tb/dre_lockstep_tb.sv),dre_lockstep_tb,+cases=$(R13_SOURCE)/tests/cases/ +test=$$case) \
	        > $(R13_LOCKSTEP)/$$case.log 2>&1 || true; \
	done
	@for case in $(R13_LOCKSTEP_CASES); do \
	    grep -E 'LOCKSTEP (MISMATCH|MODEL)|^ERROR' $(R13_LOCKSTEP)/$$case.log | head -2; \
	    grep -E '^run |^solves|^bit 4|^LOCKSTEP' $(R13_LOCKSTEP)/$$case.log | tail -4; \
	done
	@! grep -L '^LOCKSTEP PASS' $(addprefix $(R13_LOCKSTEP)/,$(addsuffix .log,$(R13_LOCKSTEP_CASES))) | grep -q .

#------------------------------------------------------------------------------
# Release 1.4 locksteps
#------------------------------------------------------------------------------

# The third patch applies after the second, to a copy of its own
R14        := build/r14
R14_PATCH  := eco/stripe_power.patch
R14_SOURCE := $(R14)/source

$(R14_SOURCE)/applied: $(R14_PATCH) $(R13_SOURCE)/applied
	rm -rf $(R14_SOURCE)
	mkdir -p $(R14_SOURCE)
	cd $(R13_SOURCE) && cp -r rtl tb tests model $(CURDIR)/$(R14_SOURCE)
	patch -s -p1 -d $(R14_SOURCE) < $(R14_PATCH)
	cd $(R14_SOURCE) && find rtl tb tests model -type f -not -name '*.pyc' | sort | xargs sha256sum > applied.new && mv applied.new applied

.PHONY: r14-source
r14-source: $(R14_SOURCE)/applied

# Release 1.3 and the patched sources side by side under a locked bench, the
# bench driven by the patched side, every output compared at each falling
# clock edge and 1 ps after any change. A run fails on a mismatch, a failed
# assertion, a bench verdict other than BENCH PASS or a missing log.
# R14_LOCKSTEP_DUT names another source folder for the patched side.
R14_LOCKSTEP     := $(R14)/lockstep
R14_LOCKSTEP_DUT := $(R14_SOURCE)
R14_STRIPE_RUNS  := $(shell python3 -c "import json; print(' '.join(a.split('=')[1] for a in json.load(open('designs/dre_stripe_r12.json'))['bench']['plusargs']))")
R14_TOP_RUNS     := $(shell python3 -c "import json; print(' '.join(a.split('=')[1] for a in json.load(open('designs/dre_top_r13.json'))['bench']['plusargs']))")
R14_LOCKSTEP_SCRIPTS := scripts/lockstep.sh scripts/lockstep_pair.py scripts/lockstep_verdict.py

.PHONY: r14-lockstep-stripe r14-lockstep-top r14-lockstep-faults
r14-lockstep-stripe: $(R14_SOURCE)/applied $(R14_LOCKSTEP_SCRIPTS)
	REFERENCE=$(R13_SOURCE) scripts/lockstep.sh dre_stripe $(R14_LOCKSTEP_DUT) $(R14_LOCKSTEP)/dre_stripe $(R14_STRIPE_RUNS)
	@python3 scripts/lockstep_verdict.py --assertion '$(sim_assertion)' $(R14_LOCKSTEP)/dre_stripe $(R14_STRIPE_RUNS) > $(R14_LOCKSTEP)/dre_stripe.txt \
	    || { cat $(R14_LOCKSTEP)/dre_stripe.txt; exit 1; }
	@cat $(R14_LOCKSTEP)/dre_stripe.txt

r14-lockstep-top: $(R14_SOURCE)/applied $(R14_LOCKSTEP_SCRIPTS)
	REFERENCE=$(R13_SOURCE) scripts/lockstep.sh dre_top $(R14_LOCKSTEP_DUT) $(R14_LOCKSTEP)/dre_top $(R14_TOP_RUNS)
	@python3 scripts/lockstep_verdict.py --assertion '$(sim_assertion)' $(R14_LOCKSTEP)/dre_top $(R14_TOP_RUNS) > $(R14_LOCKSTEP)/dre_top.txt \
	    || { cat $(R14_LOCKSTEP)/dre_top.txt; exit 1; }
	@cat $(R14_LOCKSTEP)/dre_top.txt

# Mutants of the patched partition, each as kind:level:run:evidence, the
# evidence a mismatch, a failed assertion or both. Every one must be caught.
# The locked bench passes bin_reset and row_reset, and only the assertion
# sees row_reset. a_bank_copy compares the disparity alone, so bank_rgb has
# no assertion. Each failed assertion prints a line, so the mutants' logs are
# kept compressed.
R14_FAULTS := row_stale:dre_stripe:workload:mismatch,a_row_held \
              bin_stale:dre_stripe:workload:mismatch,a_bin_held \
              bank_late:dre_stripe:workload:mismatch,a_bank_copy \
              bank_group:dre_stripe:workload:mismatch,a_bank_copy \
              bank_rgb:dre_stripe:workload:mismatch \
              row_bist:dre_stripe:bist:mismatch,a_row_held \
              bin_bist:dre_stripe:bist:mismatch,a_bin_held \
              row_reset:dre_stripe:reset_running:a_row_held \
              bin_reset:dre_stripe:reset_stopped:mismatch,a_bin_held \
              pixel_late:dre_stripe:workload:mismatch \
              bank_late:dre_top:workload:mismatch,a_bank_copy \
              row_stale:dre_top:workload:mismatch,a_row_held
R14_FAULT_DIR := $(R14)/faults

# A passing run's log, damaged, must fail the verdict as well
R14_LOG_FAULTS := missing no_bench bench_fail no_verdict assertion exit

r14-lockstep-faults: $(R14_SOURCE)/applied $(R14_LOCKSTEP_SCRIPTS) tests/faults/stripe_power.sh tests/faults/lockstep_log.sh
	rm -rf $(R14_FAULT_DIR)
	@set -e; for fault in $(R14_FAULTS); do \
	    kind=$$(echo $$fault | cut -d: -f1); level=$$(echo $$fault | cut -d: -f2); \
	    run=$$(echo $$fault | cut -d: -f3); evidence=$$(echo $$fault | cut -d: -f4 | tr , ' '); \
	    [ -n "$$evidence" ] || { echo "fault $$fault names no evidence"; exit 1; }; \
	    source=$(R14_FAULT_DIR)/$$kind/source; \
	    if [ ! -d $$source ]; then \
	        mkdir -p $$source; cp -r $(R14_SOURCE)/rtl $(R14_SOURCE)/tb $(R14_SOURCE)/tests $$source; \
	        tests/faults/stripe_power.sh $$source $$kind > $(R14_FAULT_DIR)/$$kind/mutant.log; \
	    fi; \
	    out=$(R14_FAULT_DIR)/$$kind/$$level; \
	    REFERENCE=$(R13_SOURCE) JOBS=1 scripts/lockstep.sh $$level $$source $$out $$run; \
	    for expect in $$evidence; do \
	        if python3 scripts/lockstep_verdict.py --assertion '$(sim_assertion)' $$out $$run --expect $$expect > $$out/$$expect.txt; \
	        then result=CAUGHT; else result=MISSED; fi; \
	        echo "$$result  $$kind $$level $$run $$expect: $$(sed -n '1s/^[A-Z]* *[a-z_]* *//p' $$out/$$expect.txt)" >> $(R14_FAULT_DIR)/verdict.txt; \
	    done; \
	    gzip $$out/$$run.log; \
	done
	REFERENCE=$(R13_SOURCE) JOBS=1 scripts/lockstep.sh dre_stripe $(R14_SOURCE) $(R14_FAULT_DIR)/clean workload
	python3 scripts/lockstep_verdict.py --assertion '$(sim_assertion)' $(R14_FAULT_DIR)/clean workload > /dev/null
	@set -e; for kind in $(R14_LOG_FAULTS); do \
	    cp -r $(R14_FAULT_DIR)/clean $(R14_FAULT_DIR)/log_$$kind; \
	    tests/faults/lockstep_log.sh $(R14_FAULT_DIR)/log_$$kind workload $$kind \
	        "$$(gzip -dc $(R14_FAULT_DIR)/row_stale/dre_stripe/workload.log.gz | grep -m 1 -E '$(sim_assertion)')" > /dev/null; \
	    if python3 scripts/lockstep_verdict.py --assertion '$(sim_assertion)' $(R14_FAULT_DIR)/log_$$kind workload > $(R14_FAULT_DIR)/log_$$kind/verdict.txt; \
	    then echo "MISSED  log $$kind: the verdict passed" >> $(R14_FAULT_DIR)/verdict.txt; \
	    else echo "CAUGHT  log $$kind: $$(sed -n 2p $(R14_FAULT_DIR)/log_$$kind/verdict.txt | sed 's/^ *//')" >> $(R14_FAULT_DIR)/verdict.txt; fi; \
	done
	@cat $(R14_FAULT_DIR)/verdict.txt
	@echo "faults: $$(grep -c '^CAUGHT' $(R14_FAULT_DIR)/verdict.txt) of $$(grep -c . $(R14_FAULT_DIR)/verdict.txt) caught"
	@! grep -qv '^CAUGHT' $(R14_FAULT_DIR)/verdict.txt

#------------------------------------------------------------------------------
# Own checks on release 1.2
#------------------------------------------------------------------------------

# Both routed levels of release 1.2, each check into a folder of its own. No
# build output is a prerequisite, and every check runs whatever failed.
R12_OWN        := $(R12)/own
R12_OWN_CHECKS := r12-final-dre_stripe r12-final-dre_top r12-spares r12-shift-sim r12-bist-sim r12-reset-xcheck r12-shift-ir r12-flat-timing
r12_netlists    = TOP_FINAL=$(R12)/dre_top/final STRIPE_FINAL=$(R12)/dre_stripe/final

.PHONY: r12-own $(R12_OWN_CHECKS)
r12-own:
	@$(MAKE) -k $(R12_OWN_CHECKS)

r12-final-dre_stripe:
	$(call check_floorplan,dre_stripe,$(R12)/dre_stripe/final/dre_stripe.def)

r12-final-dre_top:
	$(call check_floorplan,dre_top,$(R12)/dre_top/final/dre_top.def,$(R12_BLOCK_LEF),$(R12_BLOCK_LIB))

r12-spares:
	python3 scripts/spare_check.py $(R12)/dre_stripe/final/dre_stripe.def
	python3 scripts/spare_check.py $(R12)/dre_top/final/dre_top.def --lef $(R12_BLOCK_LEF)

r12-shift-sim:
	$(r12_netlists) CHAIN_DOC=doc/chains/r12 OUT=$(R12_OWN)/shift scripts/gate_shift.sh

r12-bist-sim:
	$(r12_netlists) OUT=$(R12_OWN)/bist scripts/gate_bist.sh

r12-reset-xcheck:
	$(r12_netlists) OUT=$(R12_OWN)/reset scripts/gate_reset.sh

r12-shift-ir:
	TOP_FINAL=$(R12)/dre_top/final STRIPE_FINAL=$(R12)/dre_stripe/final STRIPE_VIEWS=$(R12_VIEWS) OUT=$(R12_OWN)/shift_ir scripts/group_ir.py

r12-flat-timing:
	FLAT_PARTITION_DIR=$(R12)/dre_stripe/final FLAT_TOP_DIR=$(R12)/dre_top/final FLAT_PARTITION_SDC_DIR=$(R12_CONSTRAINTS_dre_stripe) \
	    FLAT_PARTITION_VIEWS=$(R12_VIEWS) FLAT_OUT=$(R12_OWN)/flat python3 scripts/flat_timing.py

# Checks of release 1.2's placed layouts, which CI runs
define r12_placed
r12-check-$(1): $(R12)/$(1)/7_repair.odb
	$$(call check_floorplan,$(1),$(R12)/$(1)/7_repair.def,$(R12_GDS_LEF_$(1)),$(R12_BLOCK_LIB))

r12-placed-$(1): $(R12)/$(1)/7_repair.odb
	@set -e; for mode in $(MODES); do \
	    SDC=$(R12_CONSTRAINTS_$(1))/$$$$mode.sdc $$(call check_placed,$(1),$(R12)/$(1)/7_repair.def,$$$$mode,$(R12_GDS_LEF_$(1)),$(R12_BLOCK_LIB)) \
	        > $(R12)/$(1)/placed_$$$$mode.log 2>&1 || { grep -E '^(PASS|FAIL)' $(R12)/$(1)/placed_$$$$mode.log; exit 1; }; \
	    grep -E '^(PASS|FAIL)' $(R12)/$(1)/placed_$$$$mode.log; \
	done

r12-early-$(1): $(R12)/$(1)/7_repair.odb
	$$(call signoff_early,$(1)_r12,$(R12)/$(1)/7_repair.def,build/signoff_early_$(1)_r12)

r12-spares-placed-$(1): $(R12)/$(1)/7_repair.odb
	python3 scripts/spare_check.py $(R12)/$(1)/7_repair.def $(if $(R12_GDS_LEF_$(1)),--lef $(R12_GDS_LEF_$(1)))
endef
$(foreach level,$(LEVELS),$(eval $(call r12_placed,$(level))))

# The placed-design check must fail on a spare flop whose clock pin has left
# its tie net, open or on a register's output
R12_PLACED_CASES := build/cases/r12_placed

r12-placed-cases: $(R12)/dre_stripe/7_repair.odb
	@set -e; for kind in open logic; do \
	    rm -rf $(R12_PLACED_CASES)/$$kind; mkdir -p $(R12_PLACED_CASES)/$$kind; \
	    cp $(R12)/dre_stripe/7_repair.def $(R12_PLACED_CASES)/$$kind/; \
	    tests/faults/spare_clock.sh $(R12_PLACED_CASES)/$$kind/7_repair.def $$kind; \
	    if SDC=$(R12_CONSTRAINTS_dre_stripe)/func.sdc $(call check_placed,dre_stripe,$(R12_PLACED_CASES)/$$kind/7_repair.def,func) \
	        > $(R12_PLACED_CASES)/$$kind/placed_func.log 2>&1; then echo "placed check passed the $$kind case"; exit 1; fi; \
	    grep 'FAIL  check-setup .*spare clock pins not tied: spare_' $(R12_PLACED_CASES)/$$kind/placed_func.log; \
	done

r12-equiv-dre_stripe: $(R12)/dre_stripe/7_repair.odb $(ECO_SOURCE)/applied
	$(call equivalence,dre_stripe,$(R12)/dre_stripe/7_repair.v,build/equiv/r12_dre_stripe,$(addprefix $(ECO_SOURCE)/,$(STRIPE_RTL)))

.PHONY: r12-equiv-dre_stripe r12-placed-cases $(foreach level,$(LEVELS),r12-check-$(level) r12-placed-$(level) r12-early-$(level) r12-spares-placed-$(level))

#------------------------------------------------------------------------------
# Own checks on release 1.3
#------------------------------------------------------------------------------

# The ECO'd top with release 1.2's partition, each check into a folder of its
# own, with the spare use table wherever a check must tell used spares from
# unused ones. As for release 1.2, no build output is a prerequisite, and
# every check runs whatever failed.
R13_OWN        := $(R13)/own
R13_OWN_CHECKS := r13-final-dre_top r13-spares r13-shift-sim r13-bist-sim r13-reset-xcheck r13-shift-ir r13-flat-timing
R13_USED       := $(R13_FINAL)/dre_top_spares_used.txt
r13_netlists    = TOP_FINAL=$(R13_FINAL) STRIPE_FINAL=$(R12)/dre_stripe/final TOP_SOURCE=$(R13_SOURCE)

.PHONY: r13-own $(R13_OWN_CHECKS)
r13-own:
	@$(MAKE) -k $(R13_OWN_CHECKS)

r13-final-dre_top:
	SPARES_USED=$(R13_USED) $(call check_floorplan,dre_top,$(R13_FINAL)/dre_top.def,$(R12_BLOCK_LEF),$(R12_BLOCK_LIB))

r13-spares:
	python3 scripts/spare_check.py $(R12)/dre_stripe/final/dre_stripe.def
	python3 scripts/spare_check.py $(R13_FINAL)/dre_top.def --lef $(R12_BLOCK_LEF) --used $(R13_USED)

r13-shift-sim:
	$(r13_netlists) CHAIN_DOC=doc/chains/r13 STRIPE_CHAIN_DOC=doc/chains/r12 OUT=$(R13_OWN)/shift scripts/gate_shift.sh

r13-bist-sim:
	$(r13_netlists) OUT=$(R13_OWN)/bist scripts/gate_bist.sh

r13-reset-xcheck:
	$(r13_netlists) SPARES_USED=$(R13_USED) OUT=$(R13_OWN)/reset scripts/gate_reset.sh

r13-shift-ir:
	TOP_FINAL=$(R13_FINAL) STRIPE_FINAL=$(R12)/dre_stripe/final STRIPE_VIEWS=$(R12_VIEWS) SPARES_USED=$(R13_USED) \
	    OUT=$(R13_OWN)/shift_ir scripts/group_ir.py

r13-flat-timing:
	FLAT_PARTITION_DIR=$(R12)/dre_stripe/final FLAT_TOP_DIR=$(R13_FINAL) FLAT_PARTITION_SDC_DIR=$(R12_CONSTRAINTS_dre_stripe) \
	    FLAT_PARTITION_VIEWS=$(R12_VIEWS) FLAT_OUT=$(R13_OWN)/flat python3 scripts/flat_timing.py

#------------------------------------------------------------------------------
# Power: release 1.3's breakdown and the SRAM counts of both releases
#------------------------------------------------------------------------------

# Breakdown of a partition's and a block's sign-off power, from their output
# folders. The names can point at another release's runs.
POWER           := build/power
POWER_SIGNOFF   ?= build/signoff
POWER_PARTITION ?= dre_stripe_r12
POWER_BLOCK     ?= dre_top_r13
POWER_FILES     := report.json power/instances.tsv activity/activity.tcl layout/final.v

.PHONY: power-breakdown power-breakdown-cases power-counts
power-breakdown:
	@mkdir -p $(POWER)/breakdown
	python3 scripts/power_breakdown.py $(POWER_SIGNOFF)/$(POWER_PARTITION) > $(POWER)/breakdown/$(POWER_PARTITION).rst \
	    || { tail -1 $(POWER)/breakdown/$(POWER_PARTITION).rst; exit 1; }
	python3 scripts/power_breakdown.py $(POWER_SIGNOFF)/$(POWER_BLOCK) --partition $(POWER_SIGNOFF)/$(POWER_PARTITION) \
	    > $(POWER)/breakdown/$(POWER_BLOCK).rst || { tail -1 $(POWER)/breakdown/$(POWER_BLOCK).rst; exit 1; }
	@tail -qn 1 $(POWER)/breakdown/$(POWER_PARTITION).rst $(POWER)/breakdown/$(POWER_BLOCK).rst

# The breakdown must fail on a copy whose instances no longer sum to the
# report, and on one whose table and netlist disagree on a cell
power-breakdown-cases:
	@set -e; for kind in sum cell; do \
	    case=$(POWER)/fault/$$kind/$(POWER_PARTITION); rm -rf $$case; \
	    for file in $(POWER_FILES); do mkdir -p $$case/$$(dirname $$file); cp $(POWER_SIGNOFF)/$(POWER_PARTITION)/$$file $$case/$$file; done; \
	    tests/faults/power_breakdown.sh $$case $$kind; \
	    if python3 scripts/power_breakdown.py $$case > $$case.log 2>&1; then echo "breakdown passed the $$kind case"; exit 1; fi; \
	    tail -1 $$case.log; \
	done
	@grep -q 'FAIL internal power of the instances' $(POWER)/fault/sum/$(POWER_PARTITION).log
	@grep -q 'FAIL instance .* is sg13g2_sdfrbpq_9 in the power table' $(POWER)/fault/cell/$(POWER_PARTITION).log

# Release 1.4's patch on a copy of release 1.3's sources, kept apart from
# the release's own build
POWER_R14_SOURCE := $(POWER)/r14_source
POWER_R14_PATCH  := eco/stripe_power.patch

$(POWER_R14_SOURCE)/applied: $(POWER_R14_PATCH) $(R13_SOURCE)/applied
	rm -rf $(POWER_R14_SOURCE)
	mkdir -p $(POWER_R14_SOURCE)
	cd $(R13_SOURCE) && cp -r rtl tb tests model $(CURDIR)/$(POWER_R14_SOURCE)
	patch -s -p1 -d $(POWER_R14_SOURCE) < $(POWER_R14_PATCH)
	cd $(POWER_R14_SOURCE) && find rtl tb tests model -type f -not -name '*.pyc' | sort | xargs sha256sum > applied.new && mv applied.new applied

# The monitor is bound into the partition beside the locked bench, on the
# workload and the BIST run of each release
POWER_STRIPE_FILES := $(shell python3 -c "import json; d = json.load(open('designs/dre_stripe_r12.json')); print(' '.join(f.replace('build/eco/source/', '') for f in d['files'] + d['bench']['files']))")
POWER_RUNS         := workload bist
POWER_SOURCE_r13   := $(R13_SOURCE)
POWER_SOURCE_r14   := $(POWER_R14_SOURCE)

power-counts: $(R13_SOURCE)/applied $(POWER_R14_SOURCE)/applied
	@set -e; for release in r13 r14; do \
	    source=$$(case $$release in r13) echo $(POWER_SOURCE_r13) ;; r14) echo $(POWER_SOURCE_r14) ;; esac); \
	    for run in $(POWER_RUNS); do \
	        rm -rf $(POWER)/counts/$$release/$$run; mkdir -p $(POWER)/counts/$$release; \
	        $(call simulate,$(POWER)/counts/$$release/$$run,$$(for file in $(POWER_STRIPE_FILES); do printf '%s/%s ' $$source $$file; done) tests/power/dre_power_monitor.sv tests/power/dre_power_bind_$$release.sv,dre_stripe_tb,+test=$$run) \
	            > $(POWER)/counts/$$release/$$run.log 2>&1 || { tail -5 $(POWER)/counts/$$release/$$run.log; exit 1; }; \
	    done; \
	done
	python3 scripts/power_counts.py \
	    --run 1.3 $(POWER)/counts/r13/workload.log $(POWER)/counts/r13/bist.log \
	    --run 1.4 $(POWER)/counts/r14/workload.log $(POWER)/counts/r14/bist.log \
	    --liberty $(KIT_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
	    > $(POWER)/counts/counts.rst || { tail -1 $(POWER)/counts/counts.rst; exit 1; }
	@tail -1 $(POWER)/counts/counts.rst

#------------------------------------------------------------------------------
# Checks and pictures
#------------------------------------------------------------------------------

define checks
check-$(1): build/$(1)/7_repair.odb
	$(call check_floorplan,$(1),build/$(1)/7_repair.def,$(if $(filter dre_top,$(1)),$(BLOCK_LEF)),$(BLOCK_LIB))

# The same rules on the routed layout, with the hold-cell share
final-$(1): build/$(1)/final/$(1).gds
	$(call check_floorplan,$(1),build/$(1)/final/$(1).def,$(if $(filter dre_top,$(1)),$(BLOCK_LEF)),$(BLOCK_LIB))

early-$(1): build/$(1)/7_repair.odb
	$(call signoff_early,$(1),build/$(1)/7_repair.def,build/signoff_early_$(1))

doc/figures/$(1)_placed.png: build/$(1)/7_repair.odb
	$(call picture,$(1),build/$(1)/7_repair.def,$$@,$(if $(filter dre_top,$(1)),720,360),$(if $(filter dre_top,$(1)),Metal1,Metal1 Metal2 Metal3 Metal4 Metal5),$(if $(filter dre_top,$(1)),$(BLOCK_LEF))) > build/$(1)/picture.log 2>&1

# The routed picture is drawn from the GDS, so that it shows what goes out
doc/figures/$(1)_routed.png: build/$(1)/final/$(1).gds flow/gds_picture.py
	klayout -zz -r flow/gds_picture.py -rd gds=$$< -rd lyp=$(KIT_DIR)/sg13g2.lyp -rd out=$$@ -rd width=$(if $(filter dre_top,$(1)),480,320) > build/$(1)/picture_routed.log 2>&1

doc/figures/$(1)_routed_large.png: build/$(1)/final/$(1).gds flow/gds_picture.py
	klayout -zz -r flow/gds_picture.py -rd gds=$$< -rd lyp=$(KIT_DIR)/sg13g2.lyp -rd out=$$@ -rd width=2000 \
	    -rd style=routing > build/$(1)/picture_routed_large.log 2>&1
endef
$(foreach level,$(LEVELS),$(eval $(call checks,$(level))))

# Review pictures, large enough to read the macros, the pins and the spine.
# The margins leave room for the pin labels beside the die.
TOP_MODULES := u_dist.* u_hist_merge.* u_solver.* u_regs.* u_cfg_sync.* u_mbist.* u_testclk.* north_*

doc/figures/dre_stripe_placed_large.png: build/dre_stripe/7_repair.odb flow/picture.tcl
	MARGIN='20 30 180 30' DENSITY=20 PINS=1 LABELS='blocks pins' LABEL_SIZE=13 \
	    CAPTION='dre_stripe placed: cell density (20 um grid), macros, pins, power grid' \
	    $(call picture,dre_stripe,build/dre_stripe/7_repair.def,$@,2000,Metal1) > build/dre_stripe/picture_large.log 2>&1

doc/figures/dre_top_placed_large.png: build/dre_top/7_repair.odb flow/picture.tcl
	MARGIN='260 40 20 95' DENSITY=20 PINS=1 LABELS='blocks pins' LABEL_SIZE=13 \
	    CAPTION='dre_top placed: cell density (20 um grid), partitions, pins, power grid' \
	    $(call picture,dre_top,build/dre_top/7_repair.def,$@,2000,Metal1,$(BLOCK_LEF)) > build/dre_top/picture_large.log 2>&1

doc/figures/dre_top_modules.png: build/dre_top/7_repair.odb flow/picture.tcl
	MARGIN='260 40 20 95' PINS=1 POWER=0 HIGHLIGHT='$(TOP_MODULES)' LABELS='blocks groups pins' LABEL_SIZE=14 \
	    CAPTION='dre_top placed: cells of the spine and the strips by module' \
	    $(call picture,dre_top,build/dre_top/7_repair.def,$@,2000,Metal1 Metal3 Metal4 TopMetal1 TopMetal2,$(BLOCK_LEF)) > build/dre_top/picture_modules.log 2>&1

# The south strip is drawn from the routed layout without its fill cells
doc/figures/dre_top_south_strip.png: build/dre_top/final/dre_top.gds flow/picture.tcl
	AREA='420 -60 1915 140' PINS=1 POWER=0 FILL=0 HIGHLIGHT='u_dist.*' LABELS=south LABEL_SIZE=11 \
	    CAPTION='dre_top south strip, routed: video pins and the video distributor (u_dist cells highlighted)' \
	    $(call picture,dre_top,build/dre_top/final/dre_top.def,$@,4800,Metal1,$(BLOCK_LEF)) > build/dre_top/picture_strip.log 2>&1

doc/figures/dre_top_south_close.png: build/dre_top/final/dre_top.gds flow/picture.tcl
	AREA='1356 -14 1476 24' PINS=1 POWER=0 FILL=0 NAMES=1 HIGHLIGHT='u_dist.*' LABELS=south_pins LABEL_SIZE=12 \
	    CAPTION='dre_top south strip near vin_l_tdata[30], routed: u_dist cells highlighted' \
	    $(call picture,dre_top,build/dre_top/final/dre_top.def,$@,2400,Metal1,$(BLOCK_LEF)) > build/dre_top/picture_close.log 2>&1

REVIEW_FIGURES := $(foreach level,$(LEVELS),doc/figures/$(level)_placed_large.png doc/figures/$(level)_routed_large.png) \
    doc/figures/dre_top_modules.png doc/figures/dre_top_south_strip.png doc/figures/dre_top_south_close.png

figures: $(foreach level,$(LEVELS),doc/figures/$(level)_placed.png doc/figures/$(level)_routed.png) $(REVIEW_FIGURES)

# The floorplan check must fail on a partition pin moved to the north edge
check-cases:
	@mkdir -p build/dre_stripe
	! RULES=pins $(call check_floorplan,dre_stripe,tests/cases/dre_stripe_pin_north.def) > build/dre_stripe/check_case.log 2>&1
	grep 'FAIL  pins .*in_data\[0\] at' build/dre_stripe/check_case.log

#------------------------------------------------------------------------------
# Placed-design check
#------------------------------------------------------------------------------

# The test clock is stopped low by case analysis outside the scan modes, so
# the top's scan-clock ring has no clock in func and mbist.
check_placed = LEVEL=$(1) DEF=$(2) MODE=$(3) $(if $(4),BLOCK_LEF=$(4) BLOCK_LIB=$(5) STOPPED_CELLS='u_testclk.*' STOPPED_MODES='func mbist') openroad -no_splash -exit scripts/check_placed.tcl

define placed_checks
placed-$(1): build/$(1)/7_repair.odb
	@set -e; for mode in $(MODES); do \
	    $(call check_placed,$(1),build/$(1)/7_repair.def,$$$$mode,$(if $(filter dre_top,$(1)),$(BLOCK_LEF)),$(BLOCK_LIB)) > build/$(1)/placed_$$$$mode.log 2>&1 \
	        || { grep -E '^(PASS|FAIL)' build/$(1)/placed_$$$$mode.log; exit 1; }; \
	    grep -E '^(PASS|FAIL)' build/$(1)/placed_$$$$mode.log; \
	done
endef
$(foreach level,$(LEVELS),$(eval $(call placed_checks,$(level))))

# The placed-design check must fail on a budget for a port the partition lacks
placed-cases: build/dre_stripe/7_repair.odb
	! SDC=tests/cases/dre_stripe_unmatched.sdc $(call check_placed,dre_stripe,build/dre_stripe/7_repair.def,func) > build/dre_stripe/placed_case.log 2>&1
	grep 'FAIL  sdc-read' build/dre_stripe/placed_case.log

#------------------------------------------------------------------------------
# Equivalence of the placed partition with its RTL
#------------------------------------------------------------------------------

STRIPE_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/dre_stripe.json'))['files']))")

equiv-dre_stripe: build/dre_stripe/7_repair.odb
	$(call equivalence,dre_stripe,build/dre_stripe/7_repair.v,build/equiv/dre_stripe,$(STRIPE_RTL))

#------------------------------------------------------------------------------
# Simulation
#------------------------------------------------------------------------------

.PHONY: units model bench bench-simulator ci
units:
	scripts/unit_tests.sh

model:
	python3 -m unittest discover -s model

# The top bench's twelve runs in the project's simulator
BENCH_RUNS := $(shell python3 -c "import json; print(' '.join(a.split('=')[1] for a in json.load(open('designs/dre_top.json'))['bench']['plusargs']))")
TOP_SOURCES := $(shell python3 -c "import json; d = json.load(open('designs/dre_top.json')); print(' '.join(d['files'] + d['bench']['files']))")

# The partition bench's runs
STRIPE_RUNS := $(shell python3 -c "import json; print(' '.join(a.split('=')[1] for a in json.load(open('designs/dre_stripe.json'))['bench']['plusargs']))")
STRIPE_SOURCES := $(shell python3 -c "import json; d = json.load(open('designs/dre_stripe.json')); print(' '.join(d['files'] + d['bench']['files']))")

bench-simulator:
	@rm -rf build/simulator
	@mkdir -p build/simulator/top build/simulator/stripe
	@set -e; for run in $(BENCH_RUNS); do \
	    $(call simulate,build/simulator/top,$(TOP_SOURCES),dre_tb,+test=$$run +period_ns=7.005) > build/simulator/top/$$run.log 2>&1 || true; \
	    printf 'top     %-14s %s\n' $$run "$$(grep -E '^BENCH (PASS|FAIL)' build/simulator/top/$$run.log | tail -n 1)"; \
	done
	@set -e; for run in $(STRIPE_RUNS); do \
	    $(call simulate,build/simulator/stripe,$(STRIPE_SOURCES),dre_stripe_tb,+test=$$run) > build/simulator/stripe/$$run.log 2>&1 || true; \
	    printf 'stripe  %-14s %s\n' $$run "$$(grep -E '^BENCH (PASS|FAIL)' build/simulator/stripe/$$run.log | tail -n 1)"; \
	done; ! grep -L '^BENCH PASS' build/simulator/*/*.log | grep -q .

# The partition bench's reference frames must match their generator
.PHONY: stripe-cases
stripe-cases:
	@rm -rf build/stripe_cases
	python3 tests/stripe/gen_stripe_cases.py --out build/stripe_cases
	diff -r build/stripe_cases tests/cases/stripe

#------------------------------------------------------------------------------
# Simulation of the routed netlists
#------------------------------------------------------------------------------

# No build output is a prerequisite, so that these never start a layout
# stage. The scripts fail on a missing input.
.PHONY: shift-sim bist-sim reset-xcheck
shift-sim:
	scripts/gate_shift.sh

bist-sim:
	scripts/gate_bist.sh

reset-xcheck:
	scripts/gate_reset.sh

#------------------------------------------------------------------------------
# Flat timing
#------------------------------------------------------------------------------

# Both levels' routed layouts timed as one design in every mode and corner,
# with each level alone for comparison; summary in build/flat/summary.txt
.PHONY: flat-timing
flat-timing:
	python3 scripts/flat_timing.py

#------------------------------------------------------------------------------
# Static IR of the scan groups and BIST
#------------------------------------------------------------------------------

.PHONY: shift-ir
shift-ir:
	scripts/group_ir.py

#------------------------------------------------------------------------------
# Sign-off
#------------------------------------------------------------------------------

# The project's own checks on the routed layouts
OWN_CHECKS := final-dre_stripe final-dre_top shift-sim bist-sim reset-xcheck shift-ir flat-timing

SIGNOFF_CORES ?= 8

# Whole sign-off of release 1.6, the partition ahead of the top that reads its
# verdict, with its own checks, then releases 1.0, 1.2 and 1.6, whose layouts
# are whole flows, held to their hand-off tables; every step runs whatever
# failed. Releases 1.1 and 1.3 are metal changes on routed tops that release
# 1.6's layout no longer needs, and releases 1.4 and 1.5 stand on release
# 1.3's top. Their builds stay in the tree, outside make signoff and CI, and
# run with make signoff-1.1, signoff-1.3, signoff-1.4 and signoff-1.5. Each
# earlier release signs off with its own target, which also runs the function
# checks and locksteps that CI leaves to it.
.PHONY: signoff own signoff-1.2 signoff-1.3 signoff-1.4 signoff-1.5
r12_own_run = $(MAKE) -k r12-own
r13_own_run = $(MAKE) -k r13-own
r13_lockstep_run = $(MAKE) r13-lockstep
r14_own_run = $(MAKE) -k r14-own
r15_own_run = $(MAKE) -k r15-own
r16_own_run = $(MAKE) -k r16-own

# Hand-off table and folder of each release
RELEASE_TABLES := doc/handoff.rst=build/handoff doc/handoff_1.1.rst=build/handoff_1.1 doc/handoff_1.2.rst=build/handoff_1.2 \
                  doc/handoff_1.3.rst=build/handoff_1.3
METAL_TABLES   := doc/handoff_1.1.rst=build/handoff_1.1 doc/handoff_1.3.rst=build/handoff_1.3 \
                  doc/handoff_1.4.rst=build/handoff_1.4 doc/handoff_1.5.rst=build/handoff_1.5
FLOW_TABLES    := doc/handoff.rst=build/handoff doc/handoff_1.2.rst=build/handoff_1.2 doc/handoff_1.6.rst=build/handoff_1.6

signoff: r16 r12 handoff
	@status=0; \
	signoff run signoff/dre_stripe_r16.toml -j $(SIGNOFF_CORES) || status=1; \
	signoff run signoff/dre_top_r16.toml -j $(SIGNOFF_CORES) || status=1; \
	$(r16_own_run) || status=1; \
	python3 scripts/release_hashes.py $(FLOW_TABLES) || status=1; \
	exit $$status

# Release 1.5 and release 1.4, each with the metal changes under it
signoff-1.5: r15 r13 r12 handoff eco
	@status=0; \
	signoff run signoff/dre_stripe_r15.toml -j $(SIGNOFF_CORES) || status=1; \
	signoff run signoff/dre_top_r15.toml -j $(SIGNOFF_CORES) || status=1; \
	$(r15_own_run) || status=1; \
	python3 scripts/release_hashes.py $(METAL_TABLES) || status=1; \
	exit $$status

signoff-1.4: r14 r13 r12 handoff eco
	@status=0; \
	signoff run signoff/dre_stripe_r14.toml -j $(SIGNOFF_CORES) || status=1; \
	signoff run signoff/dre_top_r14.toml -j $(SIGNOFF_CORES) || status=1; \
	$(r14_own_run) || status=1; \
	exit $$status

signoff-1.3: r13 r12 handoff eco
	@status=0; \
	signoff run signoff/dre_stripe_r12.toml -j $(SIGNOFF_CORES) || status=1; \
	signoff run signoff/dre_top_r13.toml -j $(SIGNOFF_CORES) || status=1; \
	$(r13_own_run) || status=1; \
	$(r13_lockstep_run) || status=1; \
	exit $$status

signoff-1.2: r12 handoff eco
	@status=0; \
	signoff run signoff/dre_stripe_r12.toml -j $(SIGNOFF_CORES) || status=1; \
	signoff run signoff/dre_top_r12.toml -j $(SIGNOFF_CORES) || status=1; \
	$(r12_own_run) || status=1; \
	exit $$status

own: $(OWN_CHECKS)

#------------------------------------------------------------------------------
# Own checks on the release 1.1 top
#------------------------------------------------------------------------------

# The ECO'd top with release 1.0's partition, each check into a folder of its
# own. As above, no build output is a prerequisite, and every check runs
# whatever failed.
ECO_OWN        := build/eco/own
ECO_OWN_CHECKS := eco-lockstep eco-final-dre_top eco-shift-sim eco-bist-sim eco-reset-xcheck eco-shift-ir eco-flat-timing

eco_top = TOP_FINAL=$(ECO_FINAL) TOP_SOURCE=$(ECO_SOURCE)

.PHONY: eco-own $(ECO_OWN_CHECKS)
eco-own:
	@$(MAKE) -k $(ECO_OWN_CHECKS)

eco-final-dre_top:
	$(call check_floorplan,dre_top,$(ECO_FINAL)/dre_top.def,$(BLOCK_LEF),$(BLOCK_LIB))

eco-shift-sim:
	$(eco_top) OUT=$(ECO_OWN)/shift scripts/gate_shift.sh

eco-bist-sim:
	$(eco_top) OUT=$(ECO_OWN)/bist scripts/gate_bist.sh

eco-reset-xcheck:
	$(eco_top) OUT=$(ECO_OWN)/reset scripts/gate_reset.sh

eco-shift-ir:
	TOP_FINAL=$(ECO_FINAL) OUT=$(ECO_OWN)/shift_ir scripts/group_ir.py

eco-flat-timing:
	FLAT_TOP_DIR=$(ECO_FINAL) FLAT_OUT=$(ECO_OWN)/flat python3 scripts/flat_timing.py

#------------------------------------------------------------------------------
# Releases 1.0 and 1.1
#------------------------------------------------------------------------------

# Each release's whole sign-off on its own, every step run whatever failed.
# Release 1.0 signs off the partition, then its top. Release 1.1 signs off the
# ECO'd top, then runs the own checks on it. Both tops read the partition's
# verdict in build/signoff, so signoff-1.1 needs a run of signoff-1.0 first.
.PHONY: signoff-1.0 signoff-1.1 release-hashes
signoff-1.0: handoff
	@status=0; \
	signoff run signoff/dre_stripe.toml -j $(SIGNOFF_CORES) || status=1; \
	signoff run signoff/dre_top.toml -j $(SIGNOFF_CORES) || status=1; \
	exit $$status

# The own checks are called through a variable. A recipe line that names
# $(MAKE) itself runs even under make -n, and here it would start sign-off.
eco_own_run = $(MAKE) -k eco-own

signoff-1.1: handoff eco
	@status=0; \
	signoff run signoff/dre_top_eco.toml -j $(SIGNOFF_CORES) || status=1; \
	$(eco_own_run) || status=1; \
	exit $$status

# The built hand-off views and manifests of every release against their
# tables. As for the own checks, no build output is a prerequisite.
release-hashes:
	python3 scripts/release_hashes.py $(RELEASE_TABLES)

#------------------------------------------------------------------------------
# Release 1.4: partition power recovery under release 1.3's top
#------------------------------------------------------------------------------

# The patched sources are release 1.4's lockstep section's copy
R14_RTL        := $(addprefix $(R14_SOURCE)/,$(RTL))

$(R14_RTL): $(R14_SOURCE)/applied ;

# The partition laid out anew from the patched sources on release 1.2's
# floorplan, its pins, grid and spare clusters
R14_STRIPE     := $(R14)/dre_stripe
R14_VIEWS      := $(R14_STRIPE)/views
R14_BLOCK_LEF  := $(R14_VIEWS)/dre_stripe.lef
R14_BLOCK_LIB  := $(R14_VIEWS)/dre_stripe_slow.lib
R14_PARTITION_LIBS := $(foreach corner,slow typ fast,$(R14_VIEWS)/dre_stripe_$(corner).lib)
R14_OWN_VIEWS  := $(R14_BLOCK_LEF) $(R14_PARTITION_LIBS)
R14_HANDOFF    := build/handoff_1.4
R14_LAYOUT     := BUILD=$(R14_STRIPE) CONSTRAINTS=$(R12_CONSTRAINTS_dre_stripe) SPARES=1

$(R14_STRIPE)/synth/key: $(R14_RTL) tools/synth.tcl tools/tools.mk $(wildcard constraints/dre_stripe/*.sdc) FORCE
	$(call key,$(call synthesize,dre_stripe,constraints/dre_stripe/func.sdc,$(R14_STRIPE)/synth/dre_stripe.v,$(R14_STRIPE)/synth,$(R14_RTL)))

$(R14_STRIPE)/synth/dre_stripe.v: $(R14_STRIPE)/synth/key build/dre_stripe/lint/cells.sv
	$(call lint,dre_stripe,build/dre_stripe/lint/cells.sv,$(R14_RTL)) > $(R14_STRIPE)/synth/lint.log 2>&1 || (grep ERROR $(R14_STRIPE)/synth/lint.log; exit 1)
	$(call synthesize,dre_stripe,constraints/dre_stripe/func.sdc,$@,$(R14_STRIPE)/synth,$(R14_RTL)) > $(R14_STRIPE)/synth/synth.log 2>&1

# Registers and clock gates start global placement at the kept layout's places
R14_SEED := $(R14_STRIPE)/seed.tcl

$(R14_SEED): $(R12)/dre_stripe/11_finish.odb scripts/placement_seed.tcl
	@mkdir -p $(@D)
	SPLIT='u_rowbuf.row_word 64 u_rowbuf.g_row held' DB=$< SEED=$@ SPARE_BOXES=$(R14_STRIPE)/spare_boxes.txt $(call layout,dre_stripe,scripts/placement_seed.tcl) > $(R14_STRIPE)/seed.log 2>&1 || (tail -5 $(R14_STRIPE)/seed.log; exit 1)

# The top is routed on release 1.2's abstract, so the pins stage places the
# pins where it has them, the grid stage obstructs what it leaves free, and
# the finish stage takes the keep-outs off again
R14_PINS := $(R14_STRIPE)/keep_pins.tcl
R14_KEEP := $(R14_STRIPE)/keep.tcl

$(R14_PINS) $(R14_KEEP) &: $(R12_BLOCK_LEF) $(R14_SEED) scripts/abstract_keep.py
	@mkdir -p $(@D)
	python3 scripts/abstract_keep.py $(R12_BLOCK_LEF) --pins $(R14_PINS) --keep $(R14_KEEP) --spare-boxes $(R14_STRIPE)/spare_boxes.txt > $(R14_STRIPE)/keep.log

# Spare nets join the same pins at the same places as in release 1.2's
# layout, so the router draws their wires as they were there
R14_WIRES := $(R14_STRIPE)/spare_wires.tcl

$(R14_WIRES): $(R12)/dre_stripe/11_finish.odb scripts/wire_copy.py
	@mkdir -p $(@D)
	python3 scripts/wire_copy.py $(R12)/dre_stripe/final/dre_stripe.def --nets 'spare_.*' --out $@

R14_SCRIPT_3_pins    := flow/r14/pins.tcl
R14_SCRIPT_5_grid    := flow/r14/grid.tcl
R14_SCRIPT_11_finish := flow/r14/finish.tcl
r14_script = $(or $(R14_SCRIPT_$(1)),$(call SCRIPT_$(1),dre_stripe))

R14_ENV    := $(R14_LAYOUT) PIN_SCRIPT=$(R14_PINS) KEEP_SCRIPT=$(R14_KEEP) SEED_SCRIPT=$(R14_SEED) WIRE_SCRIPT=$(R14_WIRES)

define r14_stage
$(R14_STRIPE)/$(1).key: $(if $(PREVIOUS_$(1)),$(R14_STRIPE)/$(PREVIOUS_$(1)).odb) $(call r14_script,$(1)) $(call INPUT_$(1),dre_stripe,$(R14_STRIPE)) flow/open.tcl $(R14_PINS) $(R14_KEEP) $(R14_SEED) $(R14_WIRES) $(if $(filter 5_grid,$(1)),flow/dre_stripe/grid.tcl) $(wildcard $(R12_CONSTRAINTS_dre_stripe)/*.sdc) FORCE
	$$(call key,$(R14_ENV) $$(call layout,dre_stripe,$(call r14_script,$(1))),$$(call section,$(SECTION_$(1)),flow/dre_stripe/settings.tcl))

$(R14_STRIPE)/$(1).odb: $(R14_STRIPE)/$(1).key
	@mkdir -p $(R14_STRIPE)/reports
	$(R14_ENV) $$(call layout,dre_stripe,$(call r14_script,$(1))) > $(R14_STRIPE)/$(1).log 2>&1 || (tail -20 $(R14_STRIPE)/$(1).log; exit 1)
endef
$(foreach name,$(STAGES),$(eval $(call r14_stage,$(name))))
$(eval $(call finals,dre_stripe,$(R14_STRIPE),,,))

# Views, one corner a session
$(R14_VIEWS)/key: $(R14_STRIPE)/11_finish.odb $(foreach corner,slow typ fast,$(R14_STRIPE)/final/dre_stripe_$(corner).spef) flow/abstract.tcl $(wildcard constraints/dre_stripe/*.sdc $(R12_CONSTRAINTS_dre_stripe)/*.sdc) FORCE
	$(call key,CONSTRAINTS=$(R12_CONSTRAINTS_dre_stripe) FREE_PINS='$(R12_FREE_PINS_dre_stripe)' $(call layout,dre_stripe,flow/abstract.tcl))

# The hand-off abstract is the layout's own with release 1.2's obstructions,
# once every own obstruction is seen to lie inside them, and it must equal
# release 1.2's abstract
$(R14_OWN_VIEWS) &: $(R14_VIEWS)/key scripts/abstract_compare.py $(R12_BLOCK_LEF)
	for corner in slow typ fast; do \
	    VIEWS=$(R14_VIEWS) SOURCE=$(R14_STRIPE)/11_finish.odb SPEF=$(R14_STRIPE)/final/dre_stripe_$$corner.spef CORNER=$$corner \
	        CONSTRAINTS=$(R12_CONSTRAINTS_dre_stripe) FREE_PINS='$(R12_FREE_PINS_dre_stripe)' \
	        $(call layout,dre_stripe,flow/abstract.tcl) > $(R14_VIEWS)/$$corner.log 2>&1 || exit 1; \
	done
	mv $(R14_BLOCK_LEF) $(R14_VIEWS)/dre_stripe_own.lef
	python3 scripts/abstract_compare.py $(R12_BLOCK_LEF) $(R14_VIEWS)/dre_stripe_own.lef --splice $(R14_BLOCK_LEF) > $(R14_VIEWS)/splice.log \
	    || { cat $(R14_VIEWS)/splice.log; rm -f $(R14_BLOCK_LEF); exit 1; }

$(R14_STRIPE)/final/dre_stripe_spares.txt: $(R14_STRIPE)/11_finish.odb scripts/spare_list.py
	python3 scripts/spare_list.py $(R14_STRIPE)/final/dre_stripe.def $@

.PHONY: r14-synth r14-place r14-cts r14-route r14-views
r14-synth:  $(R14_STRIPE)/synth/dre_stripe.v
r14-place:  $(R14_STRIPE)/7_repair.odb
r14-cts:    $(R14_STRIPE)/9_cts_repair.odb
r14-route:  $(R14_STRIPE)/11_finish.odb
r14-views:  $(R14_OWN_VIEWS)

# Checks of release 1.4's placed partition, which CI runs: CI routes release
# 1.2's partition for the top's placement, and release 1.4's seed, keep-outs
# and spare wires read that routed layout
.PHONY: r14-check-dre_stripe r14-placed-dre_stripe r14-early-dre_stripe r14-spares-placed-dre_stripe r14-equiv-dre_stripe
r14-check-dre_stripe: $(R14_STRIPE)/7_repair.odb
	$(call check_floorplan,dre_stripe,$(R14_STRIPE)/7_repair.def)

r14-placed-dre_stripe: $(R14_STRIPE)/7_repair.odb
	@set -e; for mode in $(MODES); do \
	    SDC=$(R12_CONSTRAINTS_dre_stripe)/$$mode.sdc $(call check_placed,dre_stripe,$(R14_STRIPE)/7_repair.def,$$mode) \
	        > $(R14_STRIPE)/placed_$$mode.log 2>&1 || { grep -E '^(PASS|FAIL)' $(R14_STRIPE)/placed_$$mode.log; exit 1; }; \
	    grep -E '^(PASS|FAIL)' $(R14_STRIPE)/placed_$$mode.log; \
	done

r14-early-dre_stripe: $(R14_STRIPE)/7_repair.odb
	$(call signoff_early,dre_stripe_r14,$(R14_STRIPE)/7_repair.def,build/signoff_early_dre_stripe_r14)

r14-spares-placed-dre_stripe: $(R14_STRIPE)/7_repair.odb
	python3 scripts/spare_check.py $(R14_STRIPE)/7_repair.def

r14-equiv-dre_stripe: $(R14_STRIPE)/7_repair.odb $(R14_SOURCE)/applied
	$(call equivalence,dre_stripe,$(R14_STRIPE)/7_repair.v,build/equiv/r14_dre_stripe,$(addprefix $(R14_SOURCE)/,$(STRIPE_RTL)))

# Release 1.3's routed top, unchanged, with the new partition: its GDS
# merge, chain list and own views are new, its layout files are release
# 1.3's
R14_TOP       := $(R14)/dre_top
R14_TOP_FINAL := $(R14_TOP)/final
R14_TOP_VIEWS := $(R14_TOP)/views
R14_TOP_OWN_VIEWS := $(R14_TOP_VIEWS)/dre_top.lef $(foreach corner,slow typ fast,$(R14_TOP_VIEWS)/dre_top_$(corner).lib)

$(R14_TOP_FINAL)/gds.key: $(R13_BUILD)/3_finish.odb flow/gds.py $(R14_STRIPE)/final/dre_stripe.gds $(R14_BLOCK_LEF) FORCE
	$(call key,$(call gds_merge,dre_top,$(R13_FINAL)/dre_top.def,$(R14_TOP_FINAL)/dre_top.gds,$(R14_BLOCK_LEF),$(R14_STRIPE)/final/dre_stripe.gds))

$(R14_TOP_FINAL)/dre_top.gds: $(R14_TOP_FINAL)/gds.key
	$(call gds_merge,dre_top,$(R13_FINAL)/dre_top.def,$@,$(R14_BLOCK_LEF),$(R14_STRIPE)/final/dre_stripe.gds) > $(R14_TOP_FINAL)/gds.log 2>&1 || (tail -5 $(R14_TOP_FINAL)/gds.log; exit 1)

$(R14_TOP_FINAL)/dre_top_chains.txt: $(R13_BUILD)/3_finish.odb scripts/chain_list.tcl $(R14_STRIPE)/final/dre_stripe_chains.txt $(R14_BLOCK_LEF)
	@mkdir -p $(@D)
	$(call chain_list,dre_top,$(R13_FINAL)/dre_top.def,$@,$(R14_BLOCK_LEF),$(R14_STRIPE)/final/dre_stripe_chains.txt) > $(R14_TOP_FINAL)/chains.log 2>&1 || (tail -5 $(R14_TOP_FINAL)/chains.log; exit 1)

$(R14_TOP_VIEWS)/key: $(R13_BUILD)/3_finish.odb $(foreach corner,slow typ fast,$(R13_FINAL)/dre_top_$(corner).spef) flow/abstract.tcl $(wildcard constraints/dre_top/*.sdc) $(R14_PARTITION_LIBS) $(R14_BLOCK_LEF) FORCE
	$(call key,FREE_PINS='$(R12_FREE_PINS_dre_top)' $(call layout,dre_top,flow/abstract.tcl))

$(R14_TOP_OWN_VIEWS) &: $(R14_TOP_VIEWS)/key
	@mkdir -p $(R14_TOP_VIEWS)
	for corner in slow typ fast; do \
	    VIEWS=$(R14_TOP_VIEWS) SOURCE=$(R13_BUILD)/3_finish.odb SPEF=$(R13_FINAL)/dre_top_$$corner.spef CORNER=$$corner \
	        FREE_PINS='$(R12_FREE_PINS_dre_top)' BLOCK_LEF=$(R14_BLOCK_LEF) BLOCK_LIB=$(R14_BLOCK_LIB) \
	        $(call layout,dre_top,flow/abstract.tcl) > $(R14_TOP_VIEWS)/$$corner.log 2>&1 || exit 1; \
	done

# Release 1.4's hand-off: the new partition, and release 1.3's top with its
# new GDS, chain list and views
$(R14_HANDOFF)/dre_stripe/manifest.txt: $(R14_STRIPE)/final/dre_stripe.gds $(R14_STRIPE)/final/dre_stripe_chains.txt $(R14_STRIPE)/final/dre_stripe_spares.txt $(foreach corner,slow typ fast,$(R14_STRIPE)/final/dre_stripe_$(corner).spef) scripts/write_sdc.tcl $(wildcard constraints/dre_stripe/*.sdc $(R12_CONSTRAINTS_dre_stripe)/*.sdc) $(R14_OWN_VIEWS)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(foreach kind,.gds .def .v _power.v _slow.spef _typ.spef _fast.spef _chains.txt _spares.txt,$(R14_STRIPE)/final/dre_stripe$(kind)) $(R14_OWN_VIEWS) $(@D)
	for mode in $(MODES); do \
	    CONSTRAINTS=$(R12_CONSTRAINTS_dre_stripe) $(call write_sdc,dre_stripe,$$mode,$(R14_STRIPE)/final/dre_stripe.def,$(@D),,$(R14_BLOCK_LIB)) > $(R14_STRIPE)/final/write_sdc_$$mode.log 2>&1 \
	        || { tail -5 $(R14_STRIPE)/final/write_sdc_$$mode.log; exit 1; }; \
	done
	cd $(@D) && sha256sum $$(ls | grep -v manifest.txt) > manifest.txt

$(R14_HANDOFF)/dre_top/manifest.txt: $(R14_TOP_FINAL)/dre_top.gds $(R14_TOP_FINAL)/dre_top_chains.txt $(R13_FINAL)/dre_top_spares.txt $(R13_FINAL)/dre_top_spares_used.txt $(foreach corner,slow typ fast,$(R13_FINAL)/dre_top_$(corner).spef) scripts/write_sdc.tcl $(wildcard constraints/dre_top/*.sdc) $(R14_TOP_OWN_VIEWS)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(foreach kind,.def .v _power.v _slow.spef _typ.spef _fast.spef _spares.txt _spares_used.txt,$(R13_FINAL)/dre_top$(kind)) $(R14_TOP_FINAL)/dre_top.gds $(R14_TOP_FINAL)/dre_top_chains.txt $(R14_TOP_OWN_VIEWS) $(@D)
	for mode in $(MODES); do \
	    $(call write_sdc,dre_top,$$mode,$(R13_FINAL)/dre_top.def,$(@D),$(R14_BLOCK_LEF),$(R14_BLOCK_LIB)) > $(R14_TOP_FINAL)/write_sdc_$$mode.log 2>&1 \
	        || { tail -5 $(R14_TOP_FINAL)/write_sdc_$$mode.log; exit 1; }; \
	done
	cd $(@D) && sha256sum $$(ls | grep -v manifest.txt) > manifest.txt

# Pictures of the new partition: its GDS with the routing layers, and its
# placement with the cells of the clock gates that the patch adds highlighted
doc/figures/dre_stripe_r14_routed.png: $(R14_STRIPE)/final/dre_stripe.gds flow/gds_picture.py
	klayout -zz -r flow/gds_picture.py -rd gds=$< -rd lyp=$(KIT_DIR)/sg13g2.lyp -rd out=$@ -rd width=1200 \
	    -rd style=routing > $(R14_STRIPE)/picture_routed.log 2>&1

doc/figures/dre_stripe_r14_gates.png: $(R14_STRIPE)/11_finish.odb flow/picture.tcl
	PINS=0 POWER=0 FILL=0 HIGHLIGHT='u_rowbuf.g_row* u_rowbuf.u_din_icg* u_hist.u_bin_icg* u_in_icg* u_window.g_bank*' \
	    CAPTION='dre_stripe release 1.4, routed: the patch clock gates and banks highlighted' \
	    $(call picture,dre_stripe,$(R14_STRIPE)/final/dre_stripe.def,$@,1200,Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1) > $(R14_STRIPE)/picture_gates.log 2>&1

doc/figures/dre_top_r14_routed.png: $(R14_TOP_FINAL)/dre_top.gds flow/gds_picture.py
	klayout -zz -r flow/gds_picture.py -rd gds=$< -rd lyp=$(KIT_DIR)/sg13g2.lyp -rd out=$@ -rd width=480 \
	    -rd style=routing > $(R14_TOP_FINAL)/picture_routed.log 2>&1

.PHONY: r14-figures
r14-figures: doc/figures/dre_stripe_r14_routed.png doc/figures/dre_stripe_r14_gates.png doc/figures/dre_top_r14_routed.png

# Committed copies of the chain and spare lists
doc/chains/r14/dre_stripe.txt: $(R14_STRIPE)/final/dre_stripe_chains.txt
	@mkdir -p $(@D)
	cp $< $@

doc/chains/r14/dre_top.txt: $(R14_TOP_FINAL)/dre_top_chains.txt
	@mkdir -p $(@D)
	cp $< $@

doc/spares/r14/dre_stripe.txt: $(R14_STRIPE)/final/dre_stripe_spares.txt
	@mkdir -p $(@D)
	cp $< $@

.PHONY: r14 r14-lists
r14:       $(R14_HANDOFF)/dre_stripe/manifest.txt $(R14_HANDOFF)/dre_top/manifest.txt
r14-lists: doc/chains/r14/dre_stripe.txt doc/chains/r14/dre_top.txt doc/spares/r14/dre_stripe.txt

#------------------------------------------------------------------------------
# Own checks on release 1.4
#------------------------------------------------------------------------------

# The new partition under release 1.3's top, each check into a folder of its
# own. As for release 1.3, no build output is a prerequisite, and every check
# runs whatever failed.
R14_OWN        := $(R14)/own
R14_OWN_CHECKS := r14-abstract r14-splice-fault r14-frozen-top r14-frozen-fault r14-final-dre_stripe r14-final-dre_top r14-spares r14-shift-sim r14-bist-sim r14-reset-xcheck r14-shift-ir r14-flat-timing
r14_netlists    = TOP_FINAL=$(R13_FINAL) STRIPE_FINAL=$(R14_STRIPE)/final TOP_SOURCE=$(R14_SOURCE)

.PHONY: r14-own $(R14_OWN_CHECKS)
r14-own:
	@$(MAKE) -k $(R14_OWN_CHECKS)

r14-abstract:
	python3 scripts/abstract_compare.py $(R12_BLOCK_LEF) $(R14_BLOCK_LEF)

# The top's layout files in release 1.4's hand-off equal release 1.3's
# table, byte for byte: this stands in for sign-off's frozen check, which
# refuses a start equal to the final layout (signoff/pending). It must fail
# on a copy whose DEF has one line more.
r14-frozen-top:
	python3 scripts/frozen_top.py doc/handoff_1.3.rst $(R14_HANDOFF)/dre_top

r14-frozen-fault:
	rm -rf $(R14_OWN)/frozen_fault && mkdir -p $(R14_OWN)/frozen_fault
	cp $(R14_HANDOFF)/dre_top/* $(R14_OWN)/frozen_fault/
	echo '# one line more' >> $(R14_OWN)/frozen_fault/dre_top.def
	if python3 scripts/frozen_top.py doc/handoff_1.3.rst $(R14_OWN)/frozen_fault > $(R14_OWN)/frozen_fault.log; then \
	    echo "FAIL  r14-frozen-fault: the frozen top check passed a changed DEF"; exit 1; \
	else grep '^FAIL' $(R14_OWN)/frozen_fault.log && echo "PASS  r14-frozen-fault: the check failed, as it must"; fi

# The splice must fail on an own abstract with an obstruction where the top
# may route
r14-splice-fault:
	tests/faults/splice.sh $(R14_VIEWS)/dre_stripe_own.lef $(R14_OWN)/splice_fault/dre_stripe_own.lef $(R12_BLOCK_LEF)
	if python3 scripts/abstract_compare.py $(R12_BLOCK_LEF) $(R14_OWN)/splice_fault/dre_stripe_own.lef \
	    --splice $(R14_OWN)/splice_fault/dre_stripe.lef > $(R14_OWN)/splice_fault/compare.log; then \
	    echo "FAIL  r14-splice-fault: the splice passed an obstruction where the top may route"; exit 1; \
	else grep '^FAIL' $(R14_OWN)/splice_fault/compare.log && echo "PASS  r14-splice-fault: the splice failed, as it must"; fi

r14-final-dre_stripe:
	$(call check_floorplan,dre_stripe,$(R14_STRIPE)/final/dre_stripe.def)

r14-final-dre_top:
	SPARES_USED=$(R13_USED) $(call check_floorplan,dre_top,$(R13_FINAL)/dre_top.def,$(R14_BLOCK_LEF),$(R14_BLOCK_LIB))

r14-spares:
	python3 scripts/spare_check.py $(R14_STRIPE)/final/dre_stripe.def
	python3 scripts/spare_check.py $(R13_FINAL)/dre_top.def --lef $(R14_BLOCK_LEF) --used $(R13_USED)

# The top's chain list is release 1.4's, at the new partition's chain lengths
r14-shift-sim:
	$(r14_netlists) TOP_CHAINS=$(R14_TOP_FINAL)/dre_top_chains.txt CHAIN_DOC=doc/chains/r14 STRIPE_CHAIN_DOC=doc/chains/r14 OUT=$(R14_OWN)/shift scripts/gate_shift.sh

r14-bist-sim:
	$(r14_netlists) OUT=$(R14_OWN)/bist scripts/gate_bist.sh

r14-reset-xcheck:
	$(r14_netlists) SPARES_USED=$(R13_USED) OUT=$(R14_OWN)/reset scripts/gate_reset.sh

r14-shift-ir:
	TOP_FINAL=$(R13_FINAL) STRIPE_FINAL=$(R14_STRIPE)/final STRIPE_VIEWS=$(R14_VIEWS) SPARES_USED=$(R13_USED) \
	    OUT=$(R14_OWN)/shift_ir scripts/group_ir.py

r14-flat-timing:
	FLAT_PARTITION_DIR=$(R14_STRIPE)/final FLAT_TOP_DIR=$(R13_FINAL) FLAT_PARTITION_SDC_DIR=$(R12_CONSTRAINTS_dre_stripe) \
	    FLAT_PARTITION_VIEWS=$(R14_VIEWS) FLAT_OUT=$(R14_OWN)/flat python3 scripts/flat_timing.py

#------------------------------------------------------------------------------
# Release 1.5: the 148.5 MHz speed grade of release 1.3
#------------------------------------------------------------------------------

# Release 1.2's partition and release 1.3's top, byte for byte, timed with the
# pixel clock at 6.734 ns. The constraints, views and hand-off are new.
R15                := build/r15
R15_CONSTRAINTS_dre_stripe := constraints/r15/dre_stripe
R15_CONSTRAINTS_dre_top    := constraints/r15/dre_top
R15_STRIPE_VIEWS   := $(R15)/dre_stripe/views
R15_BLOCK_LEF      := $(R15_STRIPE_VIEWS)/dre_stripe.lef
R15_BLOCK_LIB      := $(R15_STRIPE_VIEWS)/dre_stripe_slow.lib
R15_PARTITION_LIBS := $(foreach corner,slow typ fast,$(R15_STRIPE_VIEWS)/dre_stripe_$(corner).lib)
R15_STRIPE_OWN_VIEWS := $(R15_BLOCK_LEF) $(R15_PARTITION_LIBS)
R15_TOP_VIEWS      := $(R15)/dre_top/views
R15_TOP_OWN_VIEWS  := $(R15_TOP_VIEWS)/dre_top.lef $(foreach corner,slow typ fast,$(R15_TOP_VIEWS)/dre_top_$(corner).lib)
R15_HANDOFF        := build/handoff_1.5
R15_STRIPE_FINAL   := $(R12)/dre_stripe/final

# Views, one corner a session
$(R15_STRIPE_VIEWS)/key: $(R12)/dre_stripe/11_finish.odb $(foreach corner,slow typ fast,$(R15_STRIPE_FINAL)/dre_stripe_$(corner).spef) flow/abstract.tcl $(wildcard constraints/dre_stripe/*.sdc $(R12_CONSTRAINTS_dre_stripe)/*.sdc $(R15_CONSTRAINTS_dre_stripe)/*.sdc) FORCE
	$(call key,CONSTRAINTS=$(R15_CONSTRAINTS_dre_stripe) FREE_PINS='$(R12_FREE_PINS_dre_stripe)' $(call layout,dre_stripe,flow/abstract.tcl))

$(R15_STRIPE_OWN_VIEWS) &: $(R15_STRIPE_VIEWS)/key
	for corner in slow typ fast; do \
	    VIEWS=$(R15_STRIPE_VIEWS) SOURCE=$(R12)/dre_stripe/11_finish.odb SPEF=$(R15_STRIPE_FINAL)/dre_stripe_$$corner.spef CORNER=$$corner \
	        CONSTRAINTS=$(R15_CONSTRAINTS_dre_stripe) FREE_PINS='$(R12_FREE_PINS_dre_stripe)' \
	        $(call layout,dre_stripe,flow/abstract.tcl) > $(R15_STRIPE_VIEWS)/$$corner.log 2>&1 || exit 1; \
	done

$(R15_TOP_VIEWS)/key: $(R13_BUILD)/3_finish.odb $(foreach corner,slow typ fast,$(R13_FINAL)/dre_top_$(corner).spef) flow/abstract.tcl $(wildcard constraints/dre_top/*.sdc $(R15_CONSTRAINTS_dre_top)/*.sdc) $(R15_STRIPE_OWN_VIEWS) FORCE
	$(call key,CONSTRAINTS=$(R15_CONSTRAINTS_dre_top) FREE_PINS='$(R12_FREE_PINS_dre_top)' $(call layout,dre_top,flow/abstract.tcl))

$(R15_TOP_OWN_VIEWS) &: $(R15_TOP_VIEWS)/key
	@mkdir -p $(R15_TOP_VIEWS)
	for corner in slow typ fast; do \
	    VIEWS=$(R15_TOP_VIEWS) SOURCE=$(R13_BUILD)/3_finish.odb SPEF=$(R13_FINAL)/dre_top_$$corner.spef CORNER=$$corner \
	        CONSTRAINTS=$(R15_CONSTRAINTS_dre_top) FREE_PINS='$(R12_FREE_PINS_dre_top)' BLOCK_LEF=$(R15_BLOCK_LEF) BLOCK_LIB=$(R15_BLOCK_LIB) \
	        $(call layout,dre_top,flow/abstract.tcl) > $(R15_TOP_VIEWS)/$$corner.log 2>&1 || exit 1; \
	done

.PHONY: r15-views r15-stripe-views
r15-views: $(R15_STRIPE_OWN_VIEWS) $(R15_TOP_OWN_VIEWS)
r15-stripe-views: $(R15_STRIPE_OWN_VIEWS)

# The grade's constraints and configurations on release 1.2's placed levels,
# which CI runs; the top reads the grade's partition views
.PHONY: r15-early-dre_stripe r15-early-dre_top
r15-early-dre_stripe: $(R12)/dre_stripe/7_repair.odb
	$(call signoff_early,dre_stripe_r15,$(R12)/dre_stripe/7_repair.def,build/signoff_early_dre_stripe_r15)

r15-early-dre_top: $(R12)/dre_top/7_repair.odb $(R15_STRIPE_OWN_VIEWS)
	$(call signoff_early,dre_top_r15,$(R12)/dre_top/7_repair.def,build/signoff_early_dre_top_r15)

# Hand-off: the layouts' files of releases 1.2 and 1.3, the new views, and
# every mode's SDC written from the grade's constraints
$(R15_HANDOFF)/dre_stripe/manifest.txt: $(R15_STRIPE_FINAL)/dre_stripe.gds $(R15_STRIPE_FINAL)/dre_stripe_chains.txt $(R15_STRIPE_FINAL)/dre_stripe_spares.txt $(foreach corner,slow typ fast,$(R15_STRIPE_FINAL)/dre_stripe_$(corner).spef) scripts/write_sdc.tcl $(wildcard constraints/dre_stripe/*.sdc $(R12_CONSTRAINTS_dre_stripe)/*.sdc $(R15_CONSTRAINTS_dre_stripe)/*.sdc) $(R15_STRIPE_OWN_VIEWS)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(foreach kind,.gds .def .v _power.v _slow.spef _typ.spef _fast.spef _chains.txt _spares.txt,$(R15_STRIPE_FINAL)/dre_stripe$(kind)) $(R15_STRIPE_OWN_VIEWS) $(@D)
	@mkdir -p $(R15)/dre_stripe
	for mode in $(MODES); do \
	    CONSTRAINTS=$(R15_CONSTRAINTS_dre_stripe) $(call write_sdc,dre_stripe,$$mode,$(R15_STRIPE_FINAL)/dre_stripe.def,$(@D),,$(R15_BLOCK_LIB)) > $(R15)/dre_stripe/write_sdc_$$mode.log 2>&1 \
	        || { tail -5 $(R15)/dre_stripe/write_sdc_$$mode.log; exit 1; }; \
	done
	cd $(@D) && sha256sum $$(ls | grep -v manifest.txt) > manifest.txt

$(R15_HANDOFF)/dre_top/manifest.txt: $(R13_FINAL)/dre_top.gds $(R13_FINAL)/dre_top_chains.txt $(R13_FINAL)/dre_top_spares.txt $(R13_FINAL)/dre_top_spares_used.txt $(foreach corner,slow typ fast,$(R13_FINAL)/dre_top_$(corner).spef) scripts/write_sdc.tcl $(wildcard constraints/dre_top/*.sdc $(R15_CONSTRAINTS_dre_top)/*.sdc) $(R15_TOP_OWN_VIEWS)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(foreach kind,.gds .def .v _power.v _slow.spef _typ.spef _fast.spef _chains.txt _spares.txt _spares_used.txt,$(R13_FINAL)/dre_top$(kind)) $(R15_TOP_OWN_VIEWS) $(@D)
	for mode in $(MODES); do \
	    CONSTRAINTS=$(R15_CONSTRAINTS_dre_top) $(call write_sdc,dre_top,$$mode,$(R13_FINAL)/dre_top.def,$(@D),$(R15_BLOCK_LEF),$(R15_BLOCK_LIB)) > $(R15_TOP_VIEWS)/write_sdc_$$mode.log 2>&1 \
	        || { tail -5 $(R15_TOP_VIEWS)/write_sdc_$$mode.log; exit 1; }; \
	done
	cd $(@D) && sha256sum $$(ls | grep -v manifest.txt) > manifest.txt

.PHONY: r15
r15: $(R15_HANDOFF)/dre_stripe/manifest.txt $(R15_HANDOFF)/dre_top/manifest.txt

# The block's picture, from the grade's hand-off GDS
doc/figures/dre_top_r15_routed.png: $(R15_HANDOFF)/dre_top/manifest.txt flow/gds_picture.py
	@mkdir -p $(R15)/dre_top
	klayout -zz -r flow/gds_picture.py -rd gds=$(R15_HANDOFF)/dre_top/dre_top.gds -rd lyp=$(KIT_DIR)/sg13g2.lyp -rd out=$@ -rd width=480 \
	    -rd style=routing > $(R15)/dre_top/picture_routed.log 2>&1

.PHONY: r15-figures
r15-figures: doc/figures/dre_top_r15_routed.png

#------------------------------------------------------------------------------
# Own checks on release 1.5
#------------------------------------------------------------------------------

# The gate-level benches at 148.5 MHz: the locked benches with the pixel
# clock's half period of 3.367 ns in place of 3.5025 ns, which must change
# exactly one line
R15_OWN     := $(R15)/own
R15_BENCHES := $(R15_OWN)/bench

$(R15_BENCHES)/%.sv: $(R13_SOURCE)/applied
	@mkdir -p $(@D)
	sed 's/\b3\.5025\b/3.367/' $(R13_SOURCE)/tb/gate/$*.sv > $@
	@test "$$(diff $(R13_SOURCE)/tb/gate/$*.sv $@ | grep -c '^>')" = 1 \
	    || { echo "FAIL  $@: the pixel half period is not on exactly one line"; rm -f $@; exit 1; }

# The layouts of release 1.2's partition and release 1.3's top, each against
# its release's hand-off table; no build output is a prerequisite, and every
# check runs whatever failed
R15_OWN_CHECKS := r15-frozen r15-frozen-fault r15-final-dre_stripe r15-final-dre_top r15-spares r15-shift-sim r15-bist-sim \
                  r15-reset-xcheck r15-shift-ir r15-flat-timing r15-cea861 r15-cea861-fault
r15_netlists    = TOP_FINAL=$(R13_FINAL) STRIPE_FINAL=$(R15_STRIPE_FINAL) TOP_SOURCE=$(R13_SOURCE)

.PHONY: r15-own $(R15_OWN_CHECKS)
r15-own:
	@$(MAKE) -k $(R15_OWN_CHECKS)

r15-frozen:
	python3 scripts/frozen_top.py doc/handoff_1.2.rst $(R15_HANDOFF)/dre_stripe --level dre_stripe --gds
	python3 scripts/frozen_top.py doc/handoff_1.3.rst $(R15_HANDOFF)/dre_top --gds

# A partition GDS with one byte more must fail
r15-frozen-fault:
	rm -rf $(R15_OWN)/frozen_fault && mkdir -p $(R15_OWN)/frozen_fault
	cp $(R15_HANDOFF)/dre_stripe/* $(R15_OWN)/frozen_fault/
	printf '\0' >> $(R15_OWN)/frozen_fault/dre_stripe.gds
	if python3 scripts/frozen_top.py doc/handoff_1.2.rst $(R15_OWN)/frozen_fault --level dre_stripe --gds > $(R15_OWN)/frozen_fault.log; then \
	    echo "FAIL  r15-frozen-fault: the frozen layout check passed a changed GDS"; exit 1; \
	else grep '^FAIL' $(R15_OWN)/frozen_fault.log && echo "PASS  r15-frozen-fault: the check failed, as it must"; fi

r15-final-dre_stripe:
	$(call check_floorplan,dre_stripe,$(R15_STRIPE_FINAL)/dre_stripe.def)

r15-final-dre_top:
	SPARES_USED=$(R13_USED) $(call check_floorplan,dre_top,$(R13_FINAL)/dre_top.def,$(R15_BLOCK_LEF),$(R15_BLOCK_LIB))

r15-spares:
	python3 scripts/spare_check.py $(R15_STRIPE_FINAL)/dre_stripe.def
	python3 scripts/spare_check.py $(R13_FINAL)/dre_top.def --lef $(R15_BLOCK_LEF) --used $(R13_USED)

r15-shift-sim: $(R15_BENCHES)/dre_gate_shift_tb.sv
	$(r15_netlists) BENCH=$< CHAIN_DOC=doc/chains/r13 STRIPE_CHAIN_DOC=doc/chains/r12 OUT=$(R15_OWN)/shift scripts/gate_shift.sh

r15-bist-sim: $(R15_BENCHES)/dre_gate_bist_tb.sv
	$(r15_netlists) BENCH=$< OUT=$(R15_OWN)/bist scripts/gate_bist.sh

r15-reset-xcheck: $(R15_BENCHES)/dre_gate_reset_tb.sv
	$(r15_netlists) BENCH=$< SPARES_USED=$(R13_USED) OUT=$(R15_OWN)/reset scripts/gate_reset.sh

# The scan groups run on the unchanged test clock; BIST marches at 6.734 ns
r15-shift-ir:
	PIX_PERIOD=6.734 TOP_FINAL=$(R13_FINAL) STRIPE_FINAL=$(R15_STRIPE_FINAL) STRIPE_VIEWS=$(R15_STRIPE_VIEWS) SPARES_USED=$(R13_USED) \
	    OUT=$(R15_OWN)/shift_ir scripts/group_ir.py

r15-flat-timing:
	FLAT_PARTITION_DIR=$(R15_STRIPE_FINAL) FLAT_TOP_DIR=$(R13_FINAL) FLAT_PARTITION_SDC_DIR=$(R15_CONSTRAINTS_dre_stripe) \
	    FLAT_TOP_SDC_DIR=$(R15_CONSTRAINTS_dre_top) FLAT_PARTITION_VIEWS=$(R15_STRIPE_VIEWS) FLAT_OUT=$(R15_OWN)/flat \
	    python3 scripts/flat_timing.py

#------------------------------------------------------------------------------
# Release 1.5: CEA-861 1080p120 run of the top
#------------------------------------------------------------------------------

# Release 1.3's RTL on CEA-861 1080p120 video (VIC 63) at release 1.5's clock
# periods, with every output beat of three frames compared with the model
R15_CEA         := build/r15/cea861
R15_CEA_CASE    := $(R15_CEA)/case
R15_CEA_SECONDS := 1200
R15_CEA_FILES    = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/dre_top_r15.json'))['files']))") \
                   $(addprefix $(R13_SOURCE)/tb/,dre_ahb_master.sv dre_video_source.sv) tests/cea861/dre_cea861_tb.sv
r15_cea_clock    = $(shell python3 -c "import json; print(next(c['period_ns'] for c in json.load(open('designs/dre_top_r15.json'))['clocks'] if c['port'] == '$(1)'))")

$(R15_CEA_CASE)/run.hex: tests/cea861/gen_cea861.py $(R13_SOURCE)/applied
	@rm -rf $(R15_CEA_CASE) && mkdir -p $(R15_CEA)
	@python3 tests/cea861/gen_cea861.py --source $(R13_SOURCE) --out $(R15_CEA_CASE) > $(R15_CEA)/case.log 2>&1 \
	    || (tail -3 $(R15_CEA)/case.log; echo "FAIL  r15-cea861: the case generator failed"; rm -rf $(R15_CEA_CASE); exit 1)
	@tail -1 $(R15_CEA)/case.log

# One run of the bench: run folder, case folder. A timeout, a crash or a log
# without the bench's verdict is a FAIL.
define r15_cea_run
	@rm -rf $(1) && mkdir -p $(1)
	@start=$$(date +%s); \
	timeout $(R15_CEA_SECONDS) $(call simulate,$(1)/sim,$(R15_CEA_FILES),dre_cea861_tb,+case=$(2)/ +period_ns=$(call r15_cea_clock,pix_clk) +hclk_ns=$(call r15_cea_clock,hclk)) \
	    > $(1)/sim.log 2>&1; echo $$? > $(1)/status; echo $$(( $$(date +%s) - start )) > $(1)/seconds
endef

.PHONY: r15-cea861 r15-cea861-fault
r15-cea861: $(R15_CEA_CASE)/run.hex
	$(call r15_cea_run,$(R15_CEA)/run,$(R15_CEA_CASE))
	@grep -E '^FIGURE|^run cea861' $(R15_CEA)/run/sim.log || true
	@python3 tests/cea861/verdict.py $(R15_CEA)/run --name r15-cea861

# The run must fail on a case whose last expected beat (frame, output, row,
# pixel) is inverted, with that beat as its only error, and on a case without
# its expected rows
R15_CEA_DAMAGE := 2 3 1079 959

r15-cea861-fault: $(R15_CEA_CASE)/run.hex
	@python3 tests/cea861/damage_case.py $(R15_CEA_CASE) $(R15_CEA)/fault/case --pixel $(R15_CEA_DAMAGE)
	$(call r15_cea_run,$(R15_CEA)/fault/run,$(R15_CEA)/fault/case)
	@rm -rf $(R15_CEA)/missing/case && mkdir -p $(R15_CEA)/missing && cp -r $(R15_CEA_CASE) $(R15_CEA)/missing/case
	@rm $(R15_CEA)/missing/case/rows.hex
	$(call r15_cea_run,$(R15_CEA)/missing/run,$(R15_CEA)/missing/case)
	@grep -E 'MISMATCH|^run cea861' $(R15_CEA)/fault/run/sim.log | head -4 || true
	@status=0; \
	python3 tests/cea861/verdict.py $(R15_CEA)/fault/run --name r15-cea861-fault --errors 1 \
	    --expect-fail '\] vout$(word 2,$(R15_CEA_DAMAGE)) MISMATCH frame $(word 1,$(R15_CEA_DAMAGE)) row $(word 3,$(R15_CEA_DAMAGE)) pixel $(word 4,$(R15_CEA_DAMAGE)): ' \
	    --expect-fail '^run cea861: [0-9]+ beats compared, 1 mismatches' || status=1; \
	python3 tests/cea861/verdict.py $(R15_CEA)/missing/run --name r15-cea861-fault \
	    --expect-fail 'ERROR .*rows\.hex: not [0-9]+ rows' || status=1; \
	exit $$status

#------------------------------------------------------------------------------
# Release 1.6: the framing repair, both levels laid out anew
#------------------------------------------------------------------------------

# Release 1.5's sources with the repair patch, in a copy of their own, with
# the top bench's cases generated again
R16            := build/r16
R16_SOURCE     := $(R16)/source
R16_PATCH      := eco/framing_repair.patch
R16_RTL        := $(addprefix $(R16_SOURCE)/,$(RTL))

$(R16_SOURCE)/applied: $(R16_PATCH) $(R13_SOURCE)/applied
	rm -rf $(R16_SOURCE)
	mkdir -p $(R16_SOURCE)
	cd $(R13_SOURCE) && cp -r rtl tb tests model $(CURDIR)/$(R16_SOURCE)
	patch -s -p1 -d $(R16_SOURCE) < $(R16_PATCH)
	python3 $(R16_SOURCE)/tests/gen_cases.py --out $(R16_SOURCE)/tests/cases > $(R16_SOURCE)/cases.log
	cd $(R16_SOURCE) && find rtl tb tests model -type f -not -name '*.pyc' | sort | xargs sha256sum > applied.new && mv applied.new applied

$(R16_RTL): $(R16_SOURCE)/applied ;

.PHONY: r16-source
r16-source: $(R16_SOURCE)/applied

# Both levels laid out on release 1.2's floorplans, pins, grids and spare
# clusters, with the 148.5 MHz grade's constraints
R16_VIEWS          := $(R16)/dre_stripe/views
R16_BLOCK_LEF      := $(R16_VIEWS)/dre_stripe.lef
R16_BLOCK_LIB      := $(R16_VIEWS)/dre_stripe_slow.lib
R16_PARTITION_LIBS := $(foreach corner,slow typ fast,$(R16_VIEWS)/dre_stripe_$(corner).lib)
R16_TOP_VIEWS      := $(R16)/dre_top/views
R16_HANDOFF        := build/handoff_1.6
R16_LAYOUT          = BUILD=$(R16)/$(1) CONSTRAINTS=$(R16_CONSTRAINTS_$(1)) SPARES=1 BLOCK_LEF=$(R16_BLOCK_LEF) BLOCK_LIB=$(R16_BLOCK_LIB) \
                      $(if $(R16_SEED_$(1)),SEED_SCRIPT=$(R16_SEED_$(1)))

# The partition's registers and clock gates start global placement at release
# 1.2's places. Placed freely, the histogram's luma registers landed 300 um
# from their adder, and the buffers on its outputs made a 4.7 mV hot spot in
# the scan groups' drop.
R16_SEED_dre_stripe := $(R16)/dre_stripe/seed.tcl
R16_SEED_dre_top    :=

$(R16_SEED_dre_stripe): $(R12)/dre_stripe/11_finish.odb scripts/placement_seed.tcl
	@mkdir -p $(@D)
	DB=$< SEED=$@ SPARE_BOXES=$(R16)/dre_stripe/spare_boxes.txt $(call layout,dre_stripe,scripts/placement_seed.tcl) > $(R16)/dre_stripe/seed.log 2>&1 || (tail -5 $(R16)/dre_stripe/seed.log; exit 1)

R16_CONSTRAINTS_dre_stripe := $(R15_CONSTRAINTS_dre_stripe)
R16_CONSTRAINTS_dre_top    := $(R15_CONSTRAINTS_dre_top)
R16_SDC_dre_stripe         := $(wildcard constraints/dre_stripe/*.sdc $(R12_CONSTRAINTS_dre_stripe)/*.sdc $(R16_CONSTRAINTS_dre_stripe)/*.sdc)
R16_SDC_dre_top            := $(wildcard constraints/dre_top/*.sdc $(R16_CONSTRAINTS_dre_top)/*.sdc)

R16_BLOCK_dre_stripe     :=
R16_BLOCK_dre_top        := $(R16_BLOCK_LEF) $(R16_BLOCK_LIB)
R16_GDS_LEF_dre_stripe   :=
R16_GDS_LEF_dre_top      := $(R16_BLOCK_LEF)
R16_GDS_CELLS_dre_stripe :=
R16_GDS_CELLS_dre_top    := $(R16)/dre_stripe/final/dre_stripe.gds
R16_CHAINS_dre_stripe    :=
R16_CHAINS_dre_top       := $(R16)/dre_stripe/final/dre_stripe_chains.txt
R16_OWN_VIEWS_dre_stripe := $(R16_BLOCK_LEF) $(R16_PARTITION_LIBS)
R16_OWN_VIEWS_dre_top    := $(R16_TOP_VIEWS)/dre_top.lef $(foreach corner,slow typ fast,$(R16_TOP_VIEWS)/dre_top_$(corner).lib)

define r16_level
$(R16)/$(1)/synth/key: $(R16_RTL) tools/synth.tcl tools/tools.mk $(R16_SDC_$(1)) $(filter %.lib,$(R16_BLOCK_$(1))) FORCE
	$$(call key,$$(call synthesize,$(1),$(R16_CONSTRAINTS_$(1))/func.sdc,$(R16)/$(1)/synth/$(1).v,$(R16)/$(1)/synth,$(R16_RTL) $(filter %.lib,$(R16_BLOCK_$(1)))))

$(R16)/$(1)/synth/$(1).v: $(R16)/$(1)/synth/key build/dre_stripe/lint/cells.sv
	$$(call lint,$(1),build/dre_stripe/lint/cells.sv,$(R16_RTL)) > $(R16)/$(1)/synth/lint.log 2>&1 || (grep ERROR $(R16)/$(1)/synth/lint.log; exit 1)
	$$(call synthesize,$(1),$(R16_CONSTRAINTS_$(1))/func.sdc,$$@,$(R16)/$(1)/synth,$(R16_RTL) $(filter %.lib,$(R16_BLOCK_$(1)))) > $(R16)/$(1)/synth/synth.log 2>&1

$(foreach name,$(STAGES),$(eval $(call stage,$(1),$(name),$(R16)/$(1),$(call R16_LAYOUT,$(1)),$(R16_BLOCK_$(1)) $(R16_SEED_$(1)),$(R16_SDC_$(1)))))
$(call finals,$(1),$(R16)/$(1),$(R16_GDS_LEF_$(1)),$(R16_GDS_CELLS_$(1)),$(R16_CHAINS_$(1)))

# Each level's own views, one corner a session
$(R16)/$(1)/views/key: $(R16)/$(1)/11_finish.odb $(foreach corner,slow typ fast,$(R16)/$(1)/final/$(1)_$(corner).spef) flow/abstract.tcl $(R16_SDC_$(1)) $(filter %.lib,$(R16_BLOCK_$(1))) FORCE
	$$(call key,CONSTRAINTS=$(R16_CONSTRAINTS_$(1)) FREE_PINS='$(R12_FREE_PINS_$(1))' $$(call layout,$(1),flow/abstract.tcl))

$(R16_OWN_VIEWS_$(1)) &: $(R16)/$(1)/views/key
	for corner in slow typ fast; do \
	    VIEWS=$(R16)/$(1)/views SOURCE=$(R16)/$(1)/11_finish.odb SPEF=$(R16)/$(1)/final/$(1)_$$$$corner.spef CORNER=$$$$corner \
	        CONSTRAINTS=$(R16_CONSTRAINTS_$(1)) FREE_PINS='$(R12_FREE_PINS_$(1))' \
	        $(if $(R16_BLOCK_$(1)),BLOCK_LEF=$(R16_BLOCK_LEF) BLOCK_LIB=$(R16_BLOCK_LIB)) $$(call layout,$(1),flow/abstract.tcl) > $(R16)/$(1)/views/$$$$corner.log 2>&1 || exit 1; \
	done

# Spare list
$(R16)/$(1)/final/$(1)_spares.txt: $(R16)/$(1)/11_finish.odb scripts/spare_list.py
	python3 scripts/spare_list.py $(R16)/$(1)/final/$(1).def $$@

# Hand-off views
$(R16_HANDOFF)/$(1)/manifest.txt: $(R16)/$(1)/final/$(1).gds $(R16)/$(1)/final/$(1)_chains.txt $(R16)/$(1)/final/$(1)_spares.txt $(foreach corner,slow typ fast,$(R16)/$(1)/final/$(1)_$(corner).spef) scripts/write_sdc.tcl $(R16_SDC_$(1)) $(R16_OWN_VIEWS_$(1))
	rm -rf $$(@D)
	mkdir -p $$(@D)
	cp $(foreach kind,.gds .def .v _power.v _slow.spef _typ.spef _fast.spef _chains.txt _spares.txt,$(R16)/$(1)/final/$(1)$(kind)) $(R16_OWN_VIEWS_$(1)) $$(@D)
	for mode in $(MODES); do \
	    CONSTRAINTS=$(R16_CONSTRAINTS_$(1)) $(call write_sdc,$(1),$$$$mode,$(R16)/$(1)/final/$(1).def,$$(@D),$(R16_GDS_LEF_$(1)),$(R16_BLOCK_LIB)) > $(R16)/$(1)/final/write_sdc_$$$$mode.log 2>&1 \
	        || { tail -5 $(R16)/$(1)/final/write_sdc_$$$$mode.log; exit 1; }; \
	done
	cd $$(@D) && sha256sum $$$$(ls | grep -v manifest.txt) > manifest.txt

# Committed copies of the chain and spare lists
doc/chains/r16/$(1).txt: $(R16)/$(1)/final/$(1)_chains.txt
	@mkdir -p $$(@D)
	cp $$< $$@

doc/spares/r16/$(1).txt: $(R16)/$(1)/final/$(1)_spares.txt
	@mkdir -p $$(@D)
	cp $$< $$@

r16-synth-$(1): $(R16)/$(1)/synth/$(1).v
r16-place-$(1): $(R16)/$(1)/7_repair.odb
r16-cts-$(1):   $(R16)/$(1)/9_cts_repair.odb
r16-route-$(1): $(R16)/$(1)/11_finish.odb
r16-handoff-$(1): $(R16_HANDOFF)/$(1)/manifest.txt
endef
$(foreach level,$(LEVELS),$(eval $(call r16_level,$(level))))

# The block's picture
doc/figures/dre_top_r16_routed.png: $(R16_HANDOFF)/dre_top/manifest.txt flow/gds_picture.py
	klayout -zz -r flow/gds_picture.py -rd gds=$(R16_HANDOFF)/dre_top/dre_top.gds -rd lyp=$(KIT_DIR)/sg13g2.lyp -rd out=$@ -rd width=480 \
	    -rd style=routing > $(R16)/dre_top/picture_routed.log 2>&1

.PHONY: r16 r16-lists r16-figures $(foreach level,$(LEVELS),r16-synth-$(level) r16-place-$(level) r16-cts-$(level) r16-route-$(level) r16-handoff-$(level))
r16: $(foreach level,$(LEVELS),r16-handoff-$(level))
r16-lists: $(foreach level,$(LEVELS),doc/chains/r16/$(level).txt doc/spares/r16/$(level).txt)
r16-figures: doc/figures/dre_top_r16_routed.png

# Checks of the placed levels, which CI runs: floorplan and scan rules, the
# placed-design check of every mode, and early sign-off
define r16_placed
r16-check-$(1): $(R16)/$(1)/7_repair.odb
	$$(call check_floorplan,$(1),$(R16)/$(1)/7_repair.def,$(R16_GDS_LEF_$(1)),$(R16_BLOCK_LIB))

r16-placed-$(1): $(R16)/$(1)/7_repair.odb
	@set -e; for mode in $(MODES); do \
	    SDC=$(R16_CONSTRAINTS_$(1))/$$$$mode.sdc $$(call check_placed,$(1),$(R16)/$(1)/7_repair.def,$$$$mode,$(R16_GDS_LEF_$(1)),$(R16_BLOCK_LIB)) \
	        > $(R16)/$(1)/placed_$$$$mode.log 2>&1 || { grep -E '^(PASS|FAIL)' $(R16)/$(1)/placed_$$$$mode.log; exit 1; }; \
	    grep -E '^(PASS|FAIL)' $(R16)/$(1)/placed_$$$$mode.log; \
	done

r16-early-$(1): $(R16)/$(1)/7_repair.odb
	$$(call signoff_early,$(1)_r16,$(R16)/$(1)/7_repair.def,build/signoff_early_$(1)_r16)

r16-spares-placed-$(1): $(R16)/$(1)/7_repair.odb
	python3 scripts/spare_check.py $(R16)/$(1)/7_repair.def $(if $(R16_GDS_LEF_$(1)),--lef $(R16_GDS_LEF_$(1)))
endef
$(foreach level,$(LEVELS),$(eval $(call r16_placed,$(level))))

r16-equiv-dre_stripe: $(R16)/dre_stripe/7_repair.odb $(R16_SOURCE)/applied
	$(call equivalence,dre_stripe,$(R16)/dre_stripe/7_repair.v,build/equiv/r16_dre_stripe,$(addprefix $(R16_SOURCE)/,$(STRIPE_RTL)))

.PHONY: r16-equiv-dre_stripe $(foreach level,$(LEVELS),r16-check-$(level) r16-placed-$(level) r16-early-$(level) r16-spares-placed-$(level))

#------------------------------------------------------------------------------
# Own checks on release 1.6
#------------------------------------------------------------------------------

# Both routed levels, each check into a folder of its own. The gate-level
# benches run at 148.5 MHz as for release 1.5. No build output is a
# prerequisite, and every check runs whatever failed.
R16_OWN        := $(R16)/own
R16_BENCHES    := $(R16_OWN)/bench
R16_OWN_CHECKS := r16-final-dre_stripe r16-final-dre_top r16-spares r16-shift-sim r16-bist-sim r16-reset-xcheck r16-shift-ir \
                  r16-flat-timing r16-cea861 r16-cea861-fault
r16_netlists    = TOP_FINAL=$(R16)/dre_top/final STRIPE_FINAL=$(R16)/dre_stripe/final TOP_SOURCE=$(R16_SOURCE)

$(R16_BENCHES)/%.sv: $(R16_SOURCE)/applied
	@mkdir -p $(@D)
	sed 's/\b3\.5025\b/3.367/' $(R16_SOURCE)/tb/gate/$*.sv > $@
	@test "$$(diff $(R16_SOURCE)/tb/gate/$*.sv $@ | grep -c '^>')" = 1 \
	    || { echo "FAIL  $@: the pixel half period is not on exactly one line"; rm -f $@; exit 1; }

.PHONY: r16-own $(R16_OWN_CHECKS)
r16-own:
	@$(MAKE) -k $(R16_OWN_CHECKS)

r16-final-dre_stripe:
	$(call check_floorplan,dre_stripe,$(R16)/dre_stripe/final/dre_stripe.def)

r16-final-dre_top:
	$(call check_floorplan,dre_top,$(R16)/dre_top/final/dre_top.def,$(R16_BLOCK_LEF),$(R16_BLOCK_LIB))

r16-spares:
	python3 scripts/spare_check.py $(R16)/dre_stripe/final/dre_stripe.def
	python3 scripts/spare_check.py $(R16)/dre_top/final/dre_top.def --lef $(R16_BLOCK_LEF)

r16-shift-sim: $(R16_BENCHES)/dre_gate_shift_tb.sv
	$(r16_netlists) BENCH=$< CHAIN_DOC=doc/chains/r16 OUT=$(R16_OWN)/shift scripts/gate_shift.sh

r16-bist-sim: $(R16_BENCHES)/dre_gate_bist_tb.sv
	$(r16_netlists) BENCH=$< OUT=$(R16_OWN)/bist scripts/gate_bist.sh

r16-reset-xcheck: $(R16_BENCHES)/dre_gate_reset_tb.sv
	$(r16_netlists) BENCH=$< OUT=$(R16_OWN)/reset scripts/gate_reset.sh

r16-shift-ir:
	PIX_PERIOD=6.734 TOP_FINAL=$(R16)/dre_top/final STRIPE_FINAL=$(R16)/dre_stripe/final STRIPE_VIEWS=$(R16_VIEWS) \
	    OUT=$(R16_OWN)/shift_ir scripts/group_ir.py

r16-flat-timing:
	FLAT_PARTITION_DIR=$(R16)/dre_stripe/final FLAT_TOP_DIR=$(R16)/dre_top/final FLAT_PARTITION_SDC_DIR=$(R16_CONSTRAINTS_dre_stripe) \
	    FLAT_TOP_SDC_DIR=$(R16_CONSTRAINTS_dre_top) FLAT_PARTITION_VIEWS=$(R16_VIEWS) FLAT_OUT=$(R16_OWN)/flat \
	    python3 scripts/flat_timing.py

#------------------------------------------------------------------------------
# Release 1.6: CEA-861 1080p120 run of the top
#------------------------------------------------------------------------------

# Release 1.6's RTL on the same CEA-861 1080p120 video at the same clock
# periods
R16_CEA         := build/r16/cea861
R16_CEA_CASE    := $(R16_CEA)/case
R16_CEA_SECONDS := 1200
R16_CEA_FILES    = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/dre_top_r16.json'))['files']))") \
                   $(addprefix $(R16_SOURCE)/tb/,dre_ahb_master.sv dre_video_source.sv) tests/cea861/dre_cea861_tb.sv
r16_cea_clock    = $(shell python3 -c "import json; print(next(c['period_ns'] for c in json.load(open('designs/dre_top_r16.json'))['clocks'] if c['port'] == '$(1)'))")

$(R16_CEA_CASE)/run.hex: tests/cea861/gen_cea861.py $(R16_SOURCE)/applied
	@rm -rf $(R16_CEA_CASE) && mkdir -p $(R16_CEA)
	@python3 tests/cea861/gen_cea861.py --source $(R16_SOURCE) --out $(R16_CEA_CASE) > $(R16_CEA)/case.log 2>&1 \
	    || (tail -3 $(R16_CEA)/case.log; echo "FAIL  r16-cea861: the case generator failed"; rm -rf $(R16_CEA_CASE); exit 1)
	@tail -1 $(R16_CEA)/case.log

# One run of the bench: run folder, case folder. A timeout, a crash or a log
# without the bench's verdict is a FAIL.
define r16_cea_run
	@rm -rf $(1) && mkdir -p $(1)
	@start=$$(date +%s); \
	timeout $(R16_CEA_SECONDS) $(call simulate,$(1)/sim,$(R16_CEA_FILES),dre_cea861_tb,+case=$(2)/ +period_ns=$(call r16_cea_clock,pix_clk) +hclk_ns=$(call r16_cea_clock,hclk)) \
	    > $(1)/sim.log 2>&1; echo $$? > $(1)/status; echo $$(( $$(date +%s) - start )) > $(1)/seconds
endef

.PHONY: r16-cea861 r16-cea861-fault
r16-cea861: $(R16_CEA_CASE)/run.hex
	$(call r16_cea_run,$(R16_CEA)/run,$(R16_CEA_CASE))
	@grep -E '^FIGURE|^run cea861' $(R16_CEA)/run/sim.log || true
	@python3 tests/cea861/verdict.py $(R16_CEA)/run --name r16-cea861

# The run must fail on a case whose last expected beat (frame, output, row,
# pixel) is inverted, with that beat as its only error, and on a case without
# its expected rows
R16_CEA_DAMAGE := 2 3 1079 959

r16-cea861-fault: $(R16_CEA_CASE)/run.hex
	@python3 tests/cea861/damage_case.py $(R16_CEA_CASE) $(R16_CEA)/fault/case --pixel $(R16_CEA_DAMAGE)
	$(call r16_cea_run,$(R16_CEA)/fault/run,$(R16_CEA)/fault/case)
	@rm -rf $(R16_CEA)/missing/case && mkdir -p $(R16_CEA)/missing && cp -r $(R16_CEA_CASE) $(R16_CEA)/missing/case
	@rm $(R16_CEA)/missing/case/rows.hex
	$(call r16_cea_run,$(R16_CEA)/missing/run,$(R16_CEA)/missing/case)
	@grep -E 'MISMATCH|^run cea861' $(R16_CEA)/fault/run/sim.log | head -4 || true
	@status=0; \
	python3 tests/cea861/verdict.py $(R16_CEA)/fault/run --name r16-cea861-fault --errors 1 \
	    --expect-fail '\] vout$(word 2,$(R16_CEA_DAMAGE)) MISMATCH frame $(word 1,$(R16_CEA_DAMAGE)) row $(word 3,$(R16_CEA_DAMAGE)) pixel $(word 4,$(R16_CEA_DAMAGE)): ' \
	    --expect-fail '^run cea861: [0-9]+ beats compared, 1 mismatches' || status=1; \
	python3 tests/cea861/verdict.py $(R16_CEA)/missing/run --name r16-cea861-fault \
	    --expect-fail 'ERROR .*rows\.hex: not [0-9]+ rows' || status=1; \
	exit $$status

#------------------------------------------------------------------------------
# Continuous integration
#------------------------------------------------------------------------------

ci:
	scripts/ci.sh
