# top rre_top, with the eight partitions as placed abstracts
TOP_RTL := $(HOST_RTL) $(sort $(wildcard rtl/rre_top*.sv))
TOP_SDC := constraints/rre_top.sdc
TOP_NETLIST := $(BUILD)/top/synth/rre_top.v
TOP_ROUTING_LAYERS := M1-M7
# the top's own chains follow the partitions' 48 on the scan ports
TOP_SCAN_FIRST_CHAIN := 48
TOP_SCAN_CHAINS := 8
TOP_SCAN_CHAIN_LIMIT := 2000

# the partition's abstract, from the partition flow
HOST_ABSTRACT_LEF ?= $(BUILD)/host/abstract/rre_host.lef
HOST_ABSTRACT_LIB ?= $(BUILD)/host/abstract/rre_host_ss.lib

TOP_SETTINGS := flow/top/stage.tcl flow/top/settings.tcl flow/top/pins.tcl
TOP_ENV := DESIGN_TOP=rre_top DESIGN_NETLIST=$(TOP_NETLIST) DESIGN_SDC=$(TOP_SDC) \
	HOST_LEF=$(HOST_ABSTRACT_LEF) HOST_LIB=$(HOST_ABSTRACT_LIB) ROUTING_LAYERS=$(TOP_ROUTING_LAYERS) \
	DONT_USE="$(SYNTH_DONT_USE)" SCAN_FIRST_CHAIN=$(TOP_SCAN_FIRST_CHAIN) SCAN_CHAINS=$(TOP_SCAN_CHAINS) \
	SCAN_CHAIN_LIMIT=$(TOP_SCAN_CHAIN_LIMIT)

$(TOP_NETLIST): export SYNTH_RESETS := rst_n apb_rst_n
$(eval $(call synthesis,top,rre_top,$(TOP_RTL),$(TOP_SDC),rre_host,$(HOST_ABSTRACT_LIB)))
$(eval $(call layout_stage,top,floorplan,$(TOP_NETLIST),$(TOP_SDC) $(TOP_SETTINGS) $(HOST_ABSTRACT_LEF),$(TOP_ENV)))
$(eval $(call layout_stage,top,scan,$(BUILD)/top/floorplan.odb,$(TOP_SDC) $(TOP_SETTINGS) $(HOST_ABSTRACT_LIB),$(TOP_ENV)))
$(eval $(call layout_stage,top,pdn,$(BUILD)/top/scan.odb,$(TOP_SETTINGS) $(HOST_ABSTRACT_LEF),$(TOP_ENV)))
$(eval $(call layout_stage,top,stitch,$(BUILD)/top/pdn.odb,$(TOP_SDC) $(TOP_SETTINGS) $(HOST_ABSTRACT_LIB),$(TOP_ENV)))
$(eval $(call layout_stage,top,place,$(BUILD)/top/stitch.odb,$(TOP_SDC) $(TOP_SETTINGS) $(HOST_ABSTRACT_LIB),$(TOP_ENV)))
$(eval $(call layout_stage,top,groute,$(BUILD)/top/place.odb,$(TOP_SETTINGS),$(TOP_ENV)))

# from the clock tree on, the partition's timing views of both corners
TOP_HOST_LIB_SS ?= $(BUILD)/host/views/rre_host_SS.lib
TOP_HOST_LIB_FF ?= $(BUILD)/host/views/rre_host_FF.lib
TOP_HOST_INSERTION_SS ?= $(BUILD)/host/views/rre_host_SS.insertion
TOP_CORNER_ENV := $(TOP_ENV) HOST_LIB_SS=$(TOP_HOST_LIB_SS) HOST_LIB_FF=$(TOP_HOST_LIB_FF) \
	HOST_INSERTION_SS=$(TOP_HOST_INSERTION_SS)
TOP_CORNER_INPUTS := $(TOP_SDC) $(TOP_SETTINGS) flow/top/corners.tcl $(TOP_HOST_LIB_SS) $(TOP_HOST_LIB_FF) \
	$(TOP_HOST_INSERTION_SS)
$(eval $(call layout_stage,top,cts,$(BUILD)/top/place.odb,$(TOP_CORNER_INPUTS),$(TOP_CORNER_ENV)))
$(eval $(call layout_stage,top,route,$(BUILD)/top/cts.odb,$(TOP_CORNER_INPUTS),$(TOP_CORNER_ENV)))
$(eval $(call layout_stage,top,eco,$(BUILD)/top/route.odb,$(TOP_CORNER_INPUTS),$(TOP_CORNER_ENV)))

# GDS of the routed top with the routed partition's own GDS, which the partition flow writes; it is
# read as it stands, so that a top build never starts the partition's flow
TOP_FINAL_DEF := $(BUILD)/top/final.def
TOP_GDS := $(BUILD)/top/final.gds
TOP_HOST_GDS ?= $(BUILD)/host/final.gds
$(TOP_FINAL_DEF): $(BUILD)/top/eco.odb
	@test -f $@

$(TOP_GDS): $(TOP_FINAL_DEF) flow/merge_gds.py
	$(call logged,$(PYTHON_EXE) flow/merge_gds.py --def $(TOP_FINAL_DEF) --top rre_top \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(CELL_LEFS) $(HOST_ABSTRACT_LEF) \
		--gds $(CELL_GDS) $(TOP_HOST_GDS) --allow-empty 'fake.*' --out $@,$(BUILD)/top/logs/gds.log)

gds-top: $(TOP_GDS)
.PHONY: gds-top

TOP_PLACED_DEF := $(BUILD)/top/place.def
TOP_ROUTED_DEF := $(BUILD)/top/groute.def
$(TOP_PLACED_DEF): $(BUILD)/top/place.odb
	@test -f $@
$(TOP_ROUTED_DEF): $(BUILD)/top/groute.odb
	@test -f $@

.PHONY: early-top picture-top power-sources-top ir-top check-floorplan-top

# the placed top against the floorplan and scan targets
check-floorplan-top: $(TOP_PLACED_DEF)
	$(TOP_ENV) DEF=$(TOP_PLACED_DEF) OUTLINE=$(BUILD)/top/reports/outline.tcl \
		openroad -no_init -no_splash -threads 4 -exit scripts/check_floorplan_top.tcl

# static drop of the placed top, with the power that the partition's sign-off measured on the workload
TOP_HOST_POWER_MW ?= 99.7
ir-top: $(BUILD)/top/place.odb
	$(call logged,$(TOP_ENV) STAGE_IN=$(BUILD)/top/place.odb REPORTS=$(BUILD)/top/reports \
		HOST_POWER_MW=$(TOP_HOST_POWER_MW) SUPPLY_V=0.7 $(PNR_RUN) flow/top/ir.tcl,$(BUILD)/top/logs/ir.log)

early-top: $(TOP_PLACED_DEF)
	signoff run signoff/rre_top.toml --early $(TOP_PLACED_DEF) --out $(BUILD)/top/early

# the bump feed points that sign-off reads, from the grid that the pdn stage built
power-sources-top: $(BUILD)/top/pdn.odb
	cp $(BUILD)/top/reports/power_sources.toml signoff/rre_top.sources.toml

# the routed top, drawn at 0.25 um a pixel, where the spine's cells still show, then scaled down
picture-top: $(TOP_FINAL_DEF)
	DEF=$(TOP_FINAL_DEF) HOST_LEF=$(HOST_ABSTRACT_LEF) IMAGE=$(BUILD)/top/reports/rre_top_routed.png \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads 4 -exit flow/top/picture.tcl
	convert $(BUILD)/top/reports/rre_top_routed.png -resize 1200x -colors 32 PNG8:doc/images/rre_top_routed.png
