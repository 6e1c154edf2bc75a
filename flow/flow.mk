# ==============================================================================
# flow.mk
# Implementation flow of adonara_fed through placement
# ==============================================================================

FLOW_HOME       ?= /opt/orfs/flow
FLOW_BUILD      := $(CURDIR)/build/adonara_fed
FLOW_ORFS       := $(FLOW_BUILD)/orfs
FLOW_SYNTH      := $(FLOW_ORFS)/results/asap7/adonara_fed/base
FLOW_SDC        := constraints/adonara_fed.sdc
FLOW_RTL_DIR    ?= $(CURDIR)/rtl

# Runs repeat exactly only at the same thread count. Detailed routing and
# the ECO, most of the run time, take more threads than the other stages.
FLOW_THREADS    ?= 8
FLOW_ROUTE_THREADS ?= 12
FLOW_ECO_THREADS ?= 12

# OpenROAD's mirroring step follows the heap's layout, so a stage can write a
# different database from the same inputs (runs/rp1_repeatability.rst), and
# release 1.2 did not rebuild from a clean checkout. Every OpenROAD stage
# therefore runs with the address space randomization off and the mirroring
# step in a process of its own (flow/mirror.tcl). FLOW_REPEATABLE=0 gives the
# old runner; the stamps hash the runner, so switching builds every stage again.
FLOW_REPEATABLE ?= 1
FLOW_RUNNER     := $(if $(filter 1,$(FLOW_REPEATABLE)),setarch $(shell uname -m) -R)
FLOW_OPENROAD   := $(FLOW_RUNNER) openroad -exit -no_init -threads $(FLOW_THREADS)
FLOW_ENV        := PROJECT_ROOT=$(CURDIR) BUILD_DIR=$(FLOW_BUILD) FLOW_HOME=$(FLOW_HOME) \
                   SYNTH_ODB=$(FLOW_SYNTH)/1_synth.odb QT_QPA_PLATFORM=offscreen \
                   FLOW_MIRROR_APART=$(FLOW_REPEATABLE)

# $(1) database: the mirroring step in a process of its own, with FLOW_REPEATABLE=1
flow_mirror = $(if $(filter 1,$(FLOW_REPEATABLE)),$(FLOW_ENV) MIRROR_ODB=$(1) $(FLOW_OPENROAD) flow/mirror.tcl &&)

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 has no scan twin.
FLOW_DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

.PHONY: synth floorplan macros pins pdn scan place cts grt route eco vt final gds power-sources check-floorplan picture picture-final vt-report

# ------------------------------------------------------------------------------
# Stage runner
# ------------------------------------------------------------------------------

# A stage runs when the hash of its inputs differs from its stamp.
# $(1) stage, $(2) input files, $(3) command, $(4) settings hashed with the files
define flow_stage
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	@hash=$$( (cat $(2); echo '$(4)'$(if $(FLOW_RUNNER),; echo '$(FLOW_RUNNER)')) | sha256sum | cut -d' ' -f1); \
	if [ -f $(FLOW_BUILD)/$(1).stamp ] && [ "$$hash" = "$$(cat $(FLOW_BUILD)/$(1).stamp)" ]; then \
	    echo "$(1): up to date"; \
	else \
	    rm -f $(FLOW_BUILD)/$(1).stamp; \
	    echo "$(1): running, log in $(FLOW_BUILD)/logs/$(1).log"; \
	    start=$$(date +%s); \
	    if ! ( $(3) ) > $(FLOW_BUILD)/logs/$(1).log 2>&1; then \
	        tail -n 30 $(FLOW_BUILD)/logs/$(1).log; \
	        echo "$(1): FAILED"; \
	        exit 1; \
	    fi; \
	    echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	    echo $$hash > $(FLOW_BUILD)/$(1).stamp; \
	fi
endef

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

FLOW_SYNTH_CMD  := $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
                   WORK_HOME=$(FLOW_ORFS) RTL_DIR=$(FLOW_RTL_DIR) DONT_USE_CELLS='$(FLOW_DONT_USE)'

# The netlist does not depend on the SDC: ABC is off and its period is set in config.mk
synth:
	$(call flow_stage,1_synth,$(sort $(wildcard $(FLOW_RTL_DIR)/*.sv)) flow/config.mk, \
	    rm -rf $(FLOW_ORFS) && $(FLOW_SYNTH_CMD) synth && \
	    cp $(FLOW_SYNTH)/1_2_yosys.v $(FLOW_BUILD)/1_synth.v, \
	    $(FLOW_DONT_USE))

# ------------------------------------------------------------------------------
# Floorplan to placement
# ------------------------------------------------------------------------------

floorplan: synth
	$(call flow_stage,2_floorplan,$(FLOW_SYNTH)/1_synth.odb flow/floorplan.tcl flow/timing.tcl $(FLOW_SDC), \
	    $(FLOW_ENV) $(FLOW_OPENROAD) flow/floorplan.tcl)

macros: floorplan
	$(call flow_stage,3_macros,$(FLOW_BUILD)/2_floorplan.odb flow/macros.tcl, \
	    $(FLOW_ENV) $(FLOW_OPENROAD) flow/macros.tcl)

pins: macros
	$(call flow_stage,4_pins,$(FLOW_BUILD)/3_macros.odb flow/pins.tcl, \
	    $(FLOW_ENV) $(FLOW_OPENROAD) flow/pins.tcl)

pdn: pins
	$(call flow_stage,5_pdn,$(FLOW_BUILD)/4_pins.odb flow/pdn.tcl, \
	    $(FLOW_ENV) $(FLOW_OPENROAD) flow/pdn.tcl)

scan: pdn
	$(call flow_stage,6_scan,$(FLOW_BUILD)/5_pdn.odb flow/scan.tcl, \
	    $(FLOW_ENV) $(FLOW_OPENROAD) flow/scan.tcl)

place: scan
	$(call flow_stage,7_place,$(FLOW_BUILD)/6_scan.odb flow/place.tcl flow/scan_stitch.tcl flow/checks.tcl \
	    flow/mirror.tcl flow/timing.tcl $(FLOW_SDC), \
	    $(FLOW_ENV) $(FLOW_OPENROAD) flow/place.tcl && \
	    $(call flow_mirror,$(FLOW_BUILD)/7_place.odb) \
	    $(FLOW_ENV) CHECK_ODB=$(FLOW_BUILD)/7_place.odb $(FLOW_OPENROAD) flow/checks.tcl)

# ------------------------------------------------------------------------------
# Clock tree to GDS
# ------------------------------------------------------------------------------

cts: place
	$(call flow_stage,8_cts,$(FLOW_BUILD)/7_place.odb flow/cts.tcl flow/mirror.tcl flow/timing.tcl $(FLOW_SDC), \
	    $(FLOW_ENV) $(FLOW_OPENROAD) flow/cts.tcl $(if $(filter 1,$(FLOW_REPEATABLE)),&& $(call flow_mirror,$(FLOW_BUILD)/8_cts.odb) true))

grt: cts
	$(call flow_stage,9_grt,$(FLOW_BUILD)/8_cts.odb flow/grt.tcl flow/timing.tcl $(FLOW_SDC), \
	    $(FLOW_ENV) $(FLOW_OPENROAD) flow/grt.tcl)

route: grt
	$(call flow_stage,10_route,$(FLOW_BUILD)/9_grt.odb flow/route.tcl flow/fillers.tcl flow/timing.tcl $(FLOW_SDC), \
	    $(FLOW_ENV) $(FLOW_RUNNER) openroad -exit -no_init -threads $(FLOW_ROUTE_THREADS) flow/route.tcl)

# Repair on extracted parasitics, then an incremental route. Each ECO_* value
# left empty takes revision A's default in eco.tcl.
FLOW_ECO_VARS   := $(foreach name,ECO_INPUT_ODB ECO_OUTPUT_ODB ECO_SDC ECO_SETUP_MARGIN ECO_HOLD_MARGIN \
                   ECO_MAX_TRANSITION ECO_HOLD_BUFFERS ECO_SLEW_MARGIN,$(name)="$($(name))")
FLOW_ECO_ODB    := $(or $(ECO_OUTPUT_ODB),$(FLOW_BUILD)/10_eco.odb)

# The ECO's three steps: repair up to a checkpoint, the detailed route with
# its fresh design-rule check (flow/eco_route.sh, which routes again with a
# keep-out on each violation that the check finds and the router missed),
# and the extraction and report of the routed result
FLOW_ECO_FILES  := flow/eco.tcl flow/eco_route.sh flow/drc_check.tcl flow/drc_markers.tcl flow/path_report.tcl \
                   flow/port_clocks.tcl flow/clock_split.tcl flow/fillers.tcl flow/timing.tcl

eco: route
	$(call flow_stage,10_eco,$(FLOW_BUILD)/10_route.odb $(FLOW_ECO_FILES) $(FLOW_SDC), \
	    $(FLOW_ENV) $(FLOW_ECO_VARS) ECO_STEP=repair $(FLOW_RUNNER) openroad -exit -no_init -threads $(FLOW_ECO_THREADS) flow/eco.tcl && \
	    $(FLOW_ENV) $(FLOW_ECO_VARS) ECO_RUNNER="$(FLOW_RUNNER)" \
	        flow/eco_route.sh $(FLOW_ECO_ODB) $(FLOW_BUILD)/reports/$(basename $(notdir $(FLOW_ECO_ODB))).txt $(FLOW_ECO_THREADS) && \
	    $(FLOW_ENV) $(FLOW_ECO_VARS) ECO_STEP=report $(FLOW_RUNNER) openroad -exit -no_init -threads $(FLOW_ECO_THREADS) flow/eco.tcl, \
	    $(FLOW_ECO_VARS))

# Threshold swaps for the last few setup misses, with no new placement or routing
vt: eco
	$(call flow_stage,10_vt,$(FLOW_BUILD)/10_eco.odb $(FLOW_BUILD)/10_eco.spef flow/vt_swap.tcl flow/path_report.tcl flow/timing.tcl $(FLOW_SDC), \
	    $(FLOW_ENV) $(FLOW_OPENROAD) flow/vt_swap.tcl)

final: vt
	$(call flow_stage,11_final,$(FLOW_BUILD)/10_vt.odb flow/final.tcl flow/timing.tcl $(FLOW_SDC), \
	    $(FLOW_ENV) $(FLOW_OPENROAD) flow/final.tcl)

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

FLOW_KIT        := $(FLOW_HOME)/platforms/asap7
FLOW_LEFS       := $(FLOW_KIT)/lef/asap7_tech_1x_201209.lef \
                   $(foreach vt,R L SL,$(FLOW_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                   $(FLOW_KIT)/lef/fakeram_256x64.lef
FLOW_GDS_CELLS  := $(foreach vt,R L SL,$(FLOW_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The kit has no layout of the SRAM, so its cell stays an empty abstract
gds: final
	$(call flow_stage,11_gds,$(FLOW_BUILD)/11_final.def, \
	    python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_KIT)/KLayout/asap7.lyt \
	        --output $(FLOW_BUILD)/klayout.lyt --lef-files $(FLOW_LEFS) --reference-dir $(FLOW_BUILD) && \
	    GDS_ALLOW_EMPTY='fakeram_256x64' klayout -zz -rd design_name=adonara_fed \
	        -rd in_def=$(FLOW_BUILD)/11_final.def -rd in_files="$(FLOW_GDS_CELLS)" -rd seal_file= \
	        -rd out_file=$(FLOW_BUILD)/11_final.gds -rd tech_file=$(FLOW_BUILD)/klayout.lyt -rd layer_map= \
	        -r $(FLOW_HOME)/util/def2stream.py)

# ------------------------------------------------------------------------------
# Clock, exception and area reports
# ------------------------------------------------------------------------------

REPORT_ODB      ?= $(FLOW_BUILD)/8_cts.odb
REPORT_SPEF     ?=
REPORT_STAGE    := $(basename $(notdir $(REPORT_ODB)))
CLOCK_REPORTS   := $(foreach corner,SS TT FF,$(foreach mode,func capture shift,clock-report-$(corner)-$(mode)))

EXCEPTION_REPORTS := $(foreach mode,func capture shift flow,exceptions-report-$(mode))
REPORT_THREADS  ?= 4

.PHONY: clock-report area-report exceptions-report $(CLOCK_REPORTS) $(EXCEPTION_REPORTS)

clock-report: $(CLOCK_REPORTS)

# One session for each corner and mode, so that each reads one corner's libraries
$(CLOCK_REPORTS): clock-report-%:
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	@$(FLOW_ENV) REPORT_ODB=$(REPORT_ODB) REPORT_SPEF=$(REPORT_SPEF) \
	    REPORT_CORNER=$(word 1,$(subst -, ,$*)) REPORT_MODE=$(word 2,$(subst -, ,$*)) \
	    REPORT_TXT=$(FLOW_BUILD)/reports/$(REPORT_STAGE)_clock_$*.txt \
	    $(FLOW_OPENROAD) flow/report_clock.tcl > $(FLOW_BUILD)/logs/$(REPORT_STAGE)_clock_$*.log 2>&1 || \
	    { tail -n 20 $(FLOW_BUILD)/logs/$(REPORT_STAGE)_clock_$*.log; exit 1; }
	@echo "clock-report $*: pass"

# The sign-off modes, and the flow's own reading of the SDC without a mode
exceptions-report: $(EXCEPTION_REPORTS)

$(EXCEPTION_REPORTS): exceptions-report-%:
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	@$(FLOW_ENV) REPORT_ODB=$(REPORT_ODB) REPORT_MODE=$* \
	    REPORT_TXT=$(FLOW_BUILD)/reports/$(REPORT_STAGE)_exceptions_$*.txt \
	    openroad -exit -no_init -threads $(REPORT_THREADS) flow/report_exceptions.tcl \
	    > $(FLOW_BUILD)/logs/$(REPORT_STAGE)_exceptions_$*.log 2>&1 || \
	    { tail -n 20 $(FLOW_BUILD)/logs/$(REPORT_STAGE)_exceptions_$*.log; exit 1; }
	@echo "exceptions-report $*: pass"

area-report:
	@mkdir -p $(FLOW_BUILD)/reports
	REPORT_ODB=$(REPORT_ODB) REPORT_TXT=$(FLOW_BUILD)/reports/$(REPORT_STAGE)_area.txt \
	    $(FLOW_OPENROAD) flow/report_area.tcl
	REPORT_ODB=$(REPORT_ODB) REPORT_TXT=$(FLOW_BUILD)/reports/$(REPORT_STAGE)_vt.txt \
	    $(FLOW_OPENROAD) flow/report_vt.tcl

# ------------------------------------------------------------------------------
# Bump feed points
# ------------------------------------------------------------------------------

# Sign-off compares the committed copy with this one ([[rebuilt]])
power-sources: pdn
	$(FLOW_ENV) SOURCES_ODB=$(FLOW_BUILD)/5_pdn.odb SOURCES_TOML=$(FLOW_BUILD)/adonara_fed.power.toml \
	    $(FLOW_OPENROAD) flow/power_sources.tcl > $(FLOW_BUILD)/logs/power_sources.log 2>&1

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check-floorplan: place
	$(FLOW_ENV) openroad -python -exit flow/check_floorplan.py \
	    $(FLOW_BUILD)/2_floorplan.odb $(FLOW_BUILD)/7_place.odb

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

picture: place
	PICTURE_ODB=$(FLOW_BUILD)/7_place.odb PICTURE_PNG=$(FLOW_BUILD)/7_place_view.png \
	    QT_QPA_PLATFORM=offscreen $(FLOW_OPENROAD) flow/picture.tcl > $(FLOW_BUILD)/logs/picture.log 2>&1

picture-final: final
	PICTURE_ODB=$(FLOW_BUILD)/11_final.odb PICTURE_PNG=$(FLOW_BUILD)/11_final_view.png PICTURE_ROUTING=1 \
	    QT_QPA_PLATFORM=offscreen $(FLOW_OPENROAD) flow/picture.tcl > $(FLOW_BUILD)/logs/picture_final.log 2>&1
	convert $(FLOW_BUILD)/11_final_view.png -resize 800x -colors 256 runs/routed.png

# ------------------------------------------------------------------------------
# Threshold flavours
# ------------------------------------------------------------------------------

vt-report: place
	REPORT_ODB=$(FLOW_BUILD)/7_place.odb REPORT_TXT=$(FLOW_BUILD)/reports/7_vt.txt \
	    $(FLOW_OPENROAD) flow/report_vt.tcl
