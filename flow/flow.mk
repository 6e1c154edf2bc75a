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

FLOW_OPENROAD   := openroad -exit -no_init -threads 8
FLOW_ENV        := PROJECT_ROOT=$(CURDIR) BUILD_DIR=$(FLOW_BUILD) FLOW_HOME=$(FLOW_HOME) \
                   SYNTH_ODB=$(FLOW_SYNTH)/1_synth.odb QT_QPA_PLATFORM=offscreen

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 has no scan twin.
FLOW_DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

.PHONY: synth floorplan macros pins pdn scan place check-floorplan picture vt-report

# ------------------------------------------------------------------------------
# Stage runner
# ------------------------------------------------------------------------------

# A stage runs when the hash of its inputs differs from its stamp.
# $(1) stage, $(2) input files, $(3) command
define flow_stage
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	@hash=$$(cat $(2) | sha256sum | cut -d' ' -f1); \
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

synth:
	$(call flow_stage,1_synth,$(sort $(wildcard $(FLOW_RTL_DIR)/*.sv)) flow/config.mk flow/flow.mk $(FLOW_SDC), \
	    rm -rf $(FLOW_ORFS) && $(FLOW_SYNTH_CMD) synth && \
	    cp $(FLOW_SYNTH)/1_2_yosys.v $(FLOW_BUILD)/1_synth.v)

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
	    flow/timing.tcl $(FLOW_SDC), \
	    $(FLOW_ENV) $(FLOW_OPENROAD) flow/place.tcl && \
	    $(FLOW_ENV) CHECK_ODB=$(FLOW_BUILD)/7_place.odb $(FLOW_OPENROAD) flow/checks.tcl)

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

# ------------------------------------------------------------------------------
# Threshold flavours
# ------------------------------------------------------------------------------

vt-report: place
	REPORT_ODB=$(FLOW_BUILD)/7_place.odb REPORT_TXT=$(FLOW_BUILD)/reports/7_vt.txt \
	    $(FLOW_OPENROAD) flow/report_vt.tcl
