export PLATFORM = asap7
export DESIGN_NAME = pipit_top
export DESIGN_NICKNAME = pipit_top

BLOCK_DIR = $(PIPIT_ROOT)/flow/pipit_top
ENGINE_VIEWS = $(PIPIT_ROOT)/build/flow/pipit_engine/results/asap7/pipit_engine/base

# synthesis
#
# The engine's sources give slang its ports; the engine itself is a black
# box, timed by the views of its placed database.
export VERILOG_FILES = $(addprefix $(PIPIT_ROOT)/,$(shell sed -e 's@//.*@@' -e 's@#.*@@' \
  $(PIPIT_ROOT)/rtl/top/files.f $(PIPIT_ROOT)/rtl/engine/files.f | awk 'NF && !seen[$$0]++'))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PIPIT_ROOT)/flow/common/synth.tcl
export SYNTH_BLACKBOXES = pipit_engine
export SYNTH_CANONICALIZE_TCL = $(BLOCK_DIR)/canonicalize.tcl
export SDC_FILE = $(PIPIT_ROOT)/constraints/pipit_top.flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# engine views
#
# The memory views only let slang resolve the engine's sources.
export ADDITIONAL_LEFS = $(ENGINE_VIEWS)/pipit_engine.lef
export ADDITIONAL_LIBS = $(ENGINE_VIEWS)/pipit_engine_slow.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# The engine's GDS goes into the top's, where sign-off's LVS compares each
# engine cell with it.
ENGINE_GDS ?= $(PIPIT_ROOT)/build/flow/pipit_engine/results/asap7/pipit_engine/base/6_final.gds
export ADDITIONAL_GDS = $(ENGINE_GDS)

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ENGINE_VIEWS)/pipit_engine_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ENGINE_VIEWS)/pipit_engine_fast.lib
# views only, for the hand-off
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ENGINE_VIEWS)/pipit_engine_typical.lib
export LAYER_PARASITICS_FILE = $(PIPIT_ROOT)/flow/common/rc.tcl

# floorplan
export PRE_FLOORPLAN_TCL = $(BLOCK_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(BLOCK_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(BLOCK_DIR)/setup.tcl
export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export POST_PDN_TCL = $(BLOCK_DIR)/supply_pins.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
# The top's own cells fill about a tenth of the channels. A target density
# at that lower bound plus 0.1 made the placer diverge once the overflow
# fell to about 0.3 (GPL-0305), while 0.6 converged to 0.1 in about 350
# iterations with the cells kept in the channels next to their engines.
export PLACE_DENSITY = 0.60
# With the default 512 by 512 bins (1.4 by 0.8 um) the placer still diverged
# at about iteration 270 after the pins moved to the channel feet. Bins of
# 2.9 by 1.7 um, two to a channel's width, converged to 0.1 in 383.
export GLOBAL_PLACEMENT_ARGS = -bin_grid_count 256
# The routability passes, and the buffers that the timing passes keep,
# inflate the channel cells until the placer diverges (GPL-0305). Timing is
# repaired after placement, and congestion is judged by global route.
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN = 0
# Buffers that repair puts on long wires over an engine must travel to the
# nearest channel row with room, which can be more than the default 27 um.
export DETAIL_PLACEMENT_ARGS = -max_displacement {100 50}
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(BLOCK_DIR)/spare_groups.tcl
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/global_place.tcl
export POST_RESIZE_TCL = $(BLOCK_DIR)/place.tcl
export POST_DETAIL_PLACE_TCL = $(BLOCK_DIR)/detail_place.tcl
export TNS_END_PERCENT = 100

# Repair aims 20% under the slew limit: on T75's detailed route, 232 pins
# at the slow corner passed the 0.32 ns limit that repair on the global
# route had met.
export SLEW_MARGIN = 20

# clock tree
export PRE_CTS_TCL = $(BLOCK_DIR)/clock_pins.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BLOCK_DIR)/cts.tcl
export HOLD_SLACK_MARGIN = 10

# routing
#
# The global route keeps any overflow it has left (11 tracks in T66, none
# since T68) for the detailed route to settle, rather than stop. Thirty
# rounds in place of ten did not lower it and lengthened the detours (T56,
# T61). With no overflow, timing is repaired again on the route's
# parasitics, which saw T69's routed clock arrivals within 24 ps at the
# median where the tree stage's estimate was 56 ps off (global_route.tcl).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -verbose -allow_congestion \
                          -critical_nets_percentage 10

# The clock range alone left 11,514 um of the tree's guides on M2 and M3 in
# T73p. Resistance-aware routing of the critical nets took that to 2,923 um,
# most of the tree went to M6 and M7, and setup before repair read -9.8 ps
# in place of -18.1 ps (hold -23.7 against -13.3 ps).
export ENABLE_RESISTANCE_AWARE = 1
export SKIP_INCREMENTAL_REPAIR = 0

# The platform has no diode cell and its rules no antenna ratios. With the
# route overflowed, the repair's own rerouting dropped the global routes, and
# the stage stopped at its next step (EST-0005, T26).
export SKIP_ANTENNA_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/global_route.tcl

# T68's detailed route reached 15 violations in round 12 and kept them to
# round 16, so it ends there. Routing the nets that were left again on
# their own went from 15 violations to 134 and then 49 in six rounds of ten
# minutes (T68, runs/top_route.rst), so the route's last violations are left
# to the closing step.
export DETAILED_ROUTE_END_ITERATION = 16

# reports
export PRE_FINAL_REPORT_TCL = $(BLOCK_DIR)/final_report.tcl
