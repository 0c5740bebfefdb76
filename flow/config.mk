# platform: a run-time copy of the kit's, built by flow/setup_platform.tcl
KIT_PLATFORM := $(FLOW_HOME)/platforms/asap7
PLATFORM_DIR := build/platform/asap7

# cells: LVT, RVT and SLVT in every flow step
VT_TAGS := L R SL
CELL_LIB_FILES := AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SEQ_%_220123.lib SIMPLE_%_211120.lib.gz
corner_libs = $(foreach vt,$(VT_TAGS),$(foreach file,$(CELL_LIB_FILES),\
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(subst %,$(vt)VT_$(1)_nldm,$(file))))
SLOW_LIBS := $(call corner_libs,SS)
FAST_LIBS := $(call corner_libs,FF)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# memories of the partition; their views are typical only and serve every corner
HOST_MACROS := fakeram_256x64 fakeregfile_64x64
MACRO_LEFS := $(foreach macro,$(HOST_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_LIBS := $(foreach macro,$(HOST_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# partition rre_host
HOST_RTL := rtl/rre_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/rre_host*.sv))
HOST_SDC := constraints/rre_host.sdc
HOST_UTILIZATION := 0.52
HOST_DIE_HEIGHT := 95.04
HOST_SCAN_CHAINS := 6
HOST_SCAN_CHAIN_LIMIT := 2000
HOST_ROUTING_LAYERS := M1-M6
HOST_PIN_LAYERS := M3 M5
HOST_MACRO_HALO := 2.0 1.0
