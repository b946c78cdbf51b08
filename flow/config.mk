export DESIGN_NAME = gce
export PLATFORM = asap7

export GCE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export GCE_SDC = $(GCE_ROOT)/constraints/gce_func.sdc

# sources
export VERILOG_FILES := $(addprefix $(GCE_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(GCE_ROOT)/design.json))
export SDC_FILE = $(GCE_SDC)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fakeregfile_128x64

# run
# Every stage runs at this thread count, so a run repeats exactly; detailed routing takes most of the time.
export NUM_CORES = 12
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
# LVT comes first so that flops and clock buffers are LVT. The platform rewrites DONT_USE_CELLS after this file,
# hence the override; DFFHQx4 has no scan twin.
export ASAP7_USE_VT = LVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
# Cells are mapped for area. The register copies of release 1.3 raised the cells past the frozen outline's
# utilization band, and the area mapping takes 66 um2 off them with more setup slack at global placement.
export ABC_AREA = 1
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
export DONT_USE_CELLS

# floorplan
# Die of the 1.6:1 L-shaped outline at 16 sectors. The synthesized cells, the scan flops' extra area and the
# four macros (7,231 um2) fill 53% of the L-shaped core inside the margin.
export GCE_WIDTH = 161.892
export GCE_HEIGHT = 101.25
export DIE_AREA := $(shell python3 $(GCE_ROOT)/flow/outline.py die $(GCE_WIDTH) $(GCE_HEIGHT))
export CORE_AREA := $(shell python3 $(GCE_ROOT)/flow/outline.py core $(GCE_WIDTH) $(GCE_HEIGHT))
export GCE_UTILIZATION = 53
export GCE_MACRO_CHANNEL = 12.0
export GCE_MACRO_HALO = 1.08
export GCE_HOLD_BUFFERS = 5
export FOOTPRINT_TCL = $(GCE_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(GCE_ROOT)/flow/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(GCE_ROOT)/flow/macros.tcl
export TAPCELL_TCL = $(GCE_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(GCE_ROOT)/flow/pdn.tcl

# placement
export PLACE_DENSITY = 0.60
export GCE_RING_CELLS = regs.* ring_node.* ring_reset_tree.*
export GCE_RING_GUIDE_HEIGHT = 10.8
export GCE_RING_GUIDE_DENSITY = 0.3
export GCE_COEFFICIENT_CELLS = {pixel_path.coefficient\\\[*}
export GCE_COEFFICIENT_GUIDE_X = 16.0
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(GCE_ROOT)/flow/guides.tcl
export PRE_RESIZE_TCL = $(GCE_ROOT)/flow/pre_resize.tcl
export GCE_SCAN_CHAINS = 16
export GCE_SCAN_LENGTH = 1000
export POST_GLOBAL_PLACE_TCL = $(GCE_ROOT)/flow/post_global_place.tcl
export GCE_SCAN_ENABLE_BUFFER = BUFx4_ASAP7_75t_L
export GCE_SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L

# clock tree
# Every clk_pix register hangs on a leaf driver placed among its sinks, a clone of its clock gate or a leaf buffer.
# A leaf holds at most GCE_LEAF_LOAD register clock pins, counting GCE_LEAF_WIRE um of half perimeter as one more
# pin. The first size that fits the count is placed, and the tree step resizes each driver within its list
# (limit, cell pairs) to balance the leaves.
export GCE_LEAF_LOAD = 24
export GCE_LEAF_WIRE = 2.5
export GCE_LEAF_GATE_CELLS = 8 ICGx2_ASAP7_75t_L 16 ICGx3_ASAP7_75t_L 24 ICGx4_ASAP7_75t_L 32 ICGx5_ASAP7_75t_L
export GCE_LEAF_BUFFER_CELLS = 8 BUFx2_ASAP7_75t_L 16 BUFx3_ASAP7_75t_L 24 BUFx4_ASAP7_75t_L 32 BUFx5_ASAP7_75t_L
# Slew at the registers at the slow corner; 60 ps at the typical corner is about 71 ps here.
export GCE_LEAF_SLEW = 65
# A macro clock pin is 25 fF, where ICGx1 gives about 195 ps of slew at the typical corner. The read gate gives
# rclk 40 ps of slew at SS. The write gate, two steps down with the same clock pin load, gives wclk 64 ps of slew
# at SS and 46 ps at TT, and into 30 fF it is 14.2, 9.0 and 6.0 ps slower than the read gate at SS, TT and FF
# (Liberty tables at 30 ps input slew). With the constraints' derates on the two gates, the early wclk then
# follows the late rclk by 9.4, 5.7 and 3.6 ps, where one step down (ICGx5p33DC) gave +0.6, +0.3 and -0.2 ps.
export GCE_MACRO_READ_GATE_CELL = ICGx6p67DC_ASAP7_75t_L
export GCE_MACRO_WRITE_GATE_CELL = ICGx4DC_ASAP7_75t_L
export PRE_CTS_TCL = $(GCE_ROOT)/flow/pre_cts.tcl
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 25
# The macros are clocked about 30 ps ahead of the median register, against their 50 ps input hold from registers
# clocked at the median, while their inputs and read data keep over 500 ps of setup slack. Only the tree's first
# levels are that early, 60 to 90 um from the macro row, so each macro's gates get a BUFx12 at that net's driver.
export GCE_MACRO_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
export GCE_MACRO_CLOCK_OFFSET = -30
export GCE_MACRO_LEAF_WINDOW = 10
export GCE_MACRO_LEAF_TRIALS = 12
export GCE_MACRO_JOIN_DISTANCE = 100
export GCE_STRAY_SINK_DISTANCE = 20
# Left to itself the tree builder characterizes BUFx24 alone and builds every tree from it, also the 64 gated
# branches of the table that hold 12 to 36 flops each.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
# Hold is repaired 15 ps over the bar. With 10 ps, extraction left scan_in[10] to solver.state_old[14] 1 ps short
# at FF in run r15, and other scan port paths within 3 ps; r13 met hold at FF by 3.9 ps.
export HOLD_SLACK_MARGIN = 15
export POST_CTS_TCL = $(GCE_ROOT)/flow/post_cts.tcl

# repair
# Slew is repaired on estimated parasitics, and extraction made one 9-load sector-select net 10% slower than its
# estimate at global routing (350 against 318 ps at SS, limit 320), so every repair aims 20% under the limit.
export SLEW_MARGIN = 20
# The placement repairs keep no setup margin, so placement stays as it was, while the repairs after the tree and at
# global routing aim 10 ps over the bar. Run r11 met setup by only 3.8 ps at SS once routed (+0.05 ps at global routing).
export GCE_SETUP_MARGIN = 10
# Extraction has made long nets on the lower metals up to 39% slower than their estimate at global routing (a 36-load
# select net in run r12: 235 against 326 ps at FF), so the repair there aims 35% under the slew limit.
export GCE_ROUTE_SLEW_MARGIN = 35

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(GCE_ROOT)/flow/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(GCE_ROOT)/flow/post_global_route.tcl

# final
export PRE_FINAL_REPORT_TCL = $(GCE_ROOT)/flow/pre_final.tcl
