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
CELL_GDS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# memories of the partition; their views are typical only and serve every corner
HOST_MACROS := fakeram_256x64 fakeregfile_64x64
MACRO_LEFS := $(foreach macro,$(HOST_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_LIBS := $(foreach macro,$(HOST_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# partition rre_host
HOST_RTL := rtl/rre_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/rre_host*.sv))
HOST_SDC := constraints/rre_host.sdc
HOST_UTILIZATION := 0.52
# The height is set by the top, whose 3:1 die holds five partitions and four 12 um channels in
# its south row, and two partition rows, a 70 um spine and 5 um edges in its height. With
# W = 3 H, W = 5 w + 48 + 10, H = 2 h + 70 + 10 and w h = A, the placed outline of host-6
# (A = 19,578 um2 at 52%) gives h = 113.5 um and w = 172.6 um, which leaves a spine of
# 0.6 H - h - 5 = 65 um under the notch. The height is the nearest multiple of the 0.27 um row
# (420 rows).
HOST_DIE_HEIGHT := 113.40
# The width is the one that 52% utilization gave at the RTL freeze, which the top's outline and the
# locked die area hold. A later netlist keeps it, and its utilization is checked instead.
HOST_DIE_WIDTH := 169.938
HOST_SCAN_CHAINS := 6
HOST_SCAN_CHAIN_LIMIT := 2000
HOST_ROUTING_LAYERS := M1-M6
HOST_PIN_LAYERS := M3 M5
HOST_MACRO_HALO := 2.0 1.0
