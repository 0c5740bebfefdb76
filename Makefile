# the flow scripts' install, where the environment does not name it (CI runs with an empty one)
FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk
include flow/config.mk
-include model/model.mk

SHELL := /bin/bash
BUILD := build
PLATFORM := $(PLATFORM_DIR)/macros.txt

export PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS FAST_LIBS MACRO_LIBS THREADS
export SIGNOFF_MODE := func

.DEFAULT_GOAL := place-host
.PHONY: FORCE setup

# A stamp holds the hash of its inputs' content and of the settings text, and is rewritten only
# when that hash changes, so a stage reruns for an edit and never for a touch or a fresh checkout.
define stamp
	@mkdir -p $(dir $@)
	@new=$$(mktemp $@.XXXXXX); { echo '$(strip $(2))'; sha256sum $(1); } | sha256sum > $$new; \
		if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# run a step with its log; on failure show the end of the log
define logged
	@mkdir -p $(dir $(2))
	@echo "$(notdir $(basename $(2)))"
	@set -o pipefail; ( $(1) ) > $(2) 2>&1 || { tail -40 $(2); echo "failed, see $(2)"; exit 1; }
endef

# platform
$(BUILD)/platform/stamps/platform.sha: FORCE
	$(call stamp,flow/setup_platform.tcl,$(KIT_PLATFORM))

$(PLATFORM): $(BUILD)/platform/stamps/platform.sha
	tclsh flow/setup_platform.tcl $(KIT_PLATFORM) $(PLATFORM_DIR)

setup: $(PLATFORM)

# synthesis of one level: $(1) level, $(2) top module, $(3) RTL, $(4) SDC, $(5) black boxes, $(6) their views
define synthesis
$(BUILD)/$(1)/stamps/synth.sha: FORCE | $(PLATFORM)
	$$(call stamp,$(3) $(4) $(SYNTH_SCRIPT) $(PLATFORM) $(wildcard $(6)),$$(SYNTH_RUN) $$(SYNTH_DONT_USE) $$(SYNTH_EFFORT) $(5))

$(BUILD)/$(1)/synth/$(2).v: $(BUILD)/$(1)/stamps/synth.sha
	@mkdir -p $$(@D)
	$$(call logged,SYNTH_TOP=$(2) SYNTH_OUT=$$(@D) SYNTH_FILES="$(3)" SYNTH_SDC=$(4) \
		SYNTH_LIBS="$$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$$(MACRO_LIBS)" SYNTH_LEFS="$$(TECH_LEF) $$(CELL_LEFS)" \
		SYNTH_DONT_USE="$$(SYNTH_DONT_USE)" SYNTH_EFFORT=$$(SYNTH_EFFORT) \
		SYNTH_BLACKBOXES="$(5)" SYNTH_BLACKBOX_LIBS="$(6)" $$(SYNTH_RUN),$(BUILD)/$(1)/logs/synth.log)
	@cat $$(@D)/vt.txt

synth-$(1): $(BUILD)/$(1)/synth/$(2).v
.PHONY: synth-$(1)
endef

# one layout stage: $(1) level, $(2) stage, $(3) the stage before (a database or the netlist),
# $(4) further inputs, $(5) settings passed in the environment
define layout_stage
$(BUILD)/$(1)/stamps/$(2).sha: FORCE | $(PLATFORM) $(3)
	$$(call stamp,flow/common.tcl flow/$(1)/$(2).tcl $(3) $(4) $(PLATFORM) $$(PNR_HOOKS),$$(PNR_RUN) $(5))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/stamps/$(2).sha
	$$(call logged,$(5) STAGE_IN=$(3) STAGE_OUT=$$@ REPORTS=$(BUILD)/$(1)/reports \
		$$(PNR_RUN) flow/$(1)/$(2).tcl,$(BUILD)/$(1)/logs/$(2).log)

$(2)-$(1): $(BUILD)/$(1)/$(2).odb
.PHONY: $(2)-$(1)
endef

# partition rre_host
HOST_NETLIST := $(BUILD)/host/synth/rre_host.v
HOST_ENV := DESIGN_TOP=rre_host DESIGN_NETLIST=$(HOST_NETLIST) DESIGN_SDC=$(HOST_SDC) \
	UTILIZATION=$(HOST_UTILIZATION) DIE_WIDTH=$(HOST_DIE_WIDTH) DIE_HEIGHT=$(HOST_DIE_HEIGHT) ROUTING_LAYERS=$(HOST_ROUTING_LAYERS) \
	PIN_LAYERS="$(HOST_PIN_LAYERS)" MACRO_HALO="$(HOST_MACRO_HALO)" \
	SCAN_CHAINS=$(HOST_SCAN_CHAINS) SCAN_CHAIN_LIMIT=$(HOST_SCAN_CHAIN_LIMIT)

$(eval $(call synthesis,host,rre_host,$(HOST_RTL),$(HOST_SDC),,))
$(eval $(call layout_stage,host,floorplan,$(HOST_NETLIST),$(HOST_SDC),$(HOST_ENV)))
$(eval $(call layout_stage,host,scan,$(BUILD)/host/floorplan.odb,$(HOST_SDC),$(HOST_ENV)))
$(eval $(call layout_stage,host,pdn,$(BUILD)/host/scan.odb,,$(HOST_ENV)))
$(eval $(call layout_stage,host,gpl,$(BUILD)/host/pdn.odb,$(HOST_SDC),$(HOST_ENV)))
$(eval $(call layout_stage,host,place,$(BUILD)/host/gpl.odb,$(HOST_SDC),$(HOST_ENV)))
$(eval $(call layout_stage,host,cts,$(BUILD)/host/place.odb,$(HOST_SDC) flow/host/corners.tcl,$(HOST_ENV)))
$(eval $(call layout_stage,host,route,$(BUILD)/host/cts.odb,$(HOST_SDC) flow/host/corners.tcl,$(HOST_ENV)))

HOST_PLACED_DEF := $(BUILD)/host/place.def
$(HOST_PLACED_DEF): $(BUILD)/host/place.odb
	@test -f $@

.PHONY: early-host check-floorplan-host picture-host check-withdrawn-host

early-host: $(HOST_PLACED_DEF)
	signoff run -j $(THREADS) signoff/rre_host.toml --early $(HOST_PLACED_DEF) --out $(BUILD)/host/early

check-floorplan-host: $(HOST_PLACED_DEF)
	$(HOST_ENV) DEF=$(HOST_PLACED_DEF) OUTLINE=$(BUILD)/host/reports/outline.tcl \
		openroad -no_init -no_splash -threads 4 -exit scripts/check_floorplan.tcl

check-withdrawn-host: $(HOST_PLACED_DEF)
	tclsh scripts/check_withdrawn.tcl $(HOST_NETLIST) $(HOST_PLACED_DEF)

# GDS of the routed partition; the memories have no layout of their own
HOST_FINAL_DEF := $(BUILD)/host/final.def
HOST_GDS := $(BUILD)/host/final.gds
$(HOST_FINAL_DEF): $(BUILD)/host/route.odb
	@test -f $@

$(HOST_GDS): $(HOST_FINAL_DEF) flow/merge_gds.py
	$(call logged,$(PYTHON_EXE) flow/merge_gds.py --def $(HOST_FINAL_DEF) --top rre_host \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
		--gds $(CELL_GDS) --allow-empty 'fake.*' --out $@,$(BUILD)/host/logs/gds.log)

gds-host: $(HOST_GDS)
.PHONY: gds-host

# Views of the partition for the top: an abstract and a timing view for each corner, each corner
# in a session of its own, from the database of HOST_VIEW_STAGE (place, cts or route). The top's
# make fragment reads its copies in abstract/.
HOST_VIEW_STAGE ?= route
HOST_VIEWS := $(BUILD)/host/views
HOST_VIEW_SDC := $(HOST_VIEWS)/rre_host_views.sdc
HOST_VIEW_ENV = $(HOST_ENV) STAGE_IN=$(BUILD)/host/$(HOST_VIEW_STAGE).odb VIEW_SDC=$(HOST_VIEW_SDC) \
	VIEW_TREE=$(if $(filter place,$(HOST_VIEW_STAGE)),0,1) \
	VIEW_SPEF=$(if $(filter route,$(HOST_VIEW_STAGE)),$(BUILD)/host/final.spef,none)

$(BUILD)/host/stamps/views.sha: FORCE | $(BUILD)/host/$(HOST_VIEW_STAGE).odb
	$(call stamp,flow/common.tcl flow/host/views.tcl $(HOST_SDC) $(BUILD)/host/$(HOST_VIEW_STAGE).odb,$(HOST_VIEW_STAGE))

# the timing model would count the driving cell's delay into every arc from an input
$(HOST_VIEW_SDC): $(BUILD)/host/stamps/views.sha
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $(HOST_SDC) > $@

$(HOST_VIEWS)/rre_host_%.lib: $(HOST_VIEW_SDC)
	$(call logged,$(HOST_VIEW_ENV) VIEW_CORNER=$* VIEW_LIBS="$(call corner_libs,$*)" VIEW_LIB=$@ \
		$(PNR_RUN) flow/host/views.tcl,$(BUILD)/host/logs/views_$*.log)

$(HOST_VIEWS)/rre_host_%.insertion: $(HOST_VIEWS)/rre_host_%.lib
	@test -f $@

$(HOST_VIEWS)/rre_host.lef: $(HOST_VIEW_SDC)
	$(call logged,$(HOST_VIEW_ENV) VIEW_LIBS="$(SLOW_LIBS)" VIEW_LEF=$@ \
		$(PNR_RUN) flow/host/views.tcl,$(BUILD)/host/logs/views_lef.log)

$(BUILD)/host/abstract/rre_host.lef: $(HOST_VIEWS)/rre_host.lef
	@mkdir -p $(@D)
	cp $< $@

$(BUILD)/host/abstract/rre_host_ss.lib: $(HOST_VIEWS)/rre_host_SS.lib
	@mkdir -p $(@D)
	cp $< $@

views-host: $(foreach corner,SS TT FF,$(HOST_VIEWS)/rre_host_$(corner).lib) $(HOST_VIEWS)/rre_host_SS.insertion \
	$(HOST_VIEWS)/rre_host.lef \
	$(BUILD)/host/abstract/rre_host.lef $(BUILD)/host/abstract/rre_host_ss.lib
.PHONY: views-host

picture-host: $(HOST_PLACED_DEF)
	DEF=$(HOST_PLACED_DEF) IMAGE=$(BUILD)/host/place.png RESOLUTION=0.2 \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads 4 -exit flow/picture.tcl
	convert $(BUILD)/host/place.png -resize 60% -colors 32 PNG8:doc/images/rre_host_placed.png

# top rre_top
-include flow/top/top.mk
-include flow/checks.mk
-include flow/handoff.mk

# cells by unit after synthesis, and by class in the final layout, of both levels
cell-report:
	python3 scripts/cell_report.py --build $(BUILD) --lef $(CELL_LEFS) $(MACRO_LEFS) --out $(BUILD)/cell_report.txt

.PHONY: cell-report
