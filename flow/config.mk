# ============================================================================
# config.mk    ORFS settings of the RAID mapping engine
# ============================================================================

CONFIG_DIR          := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
export PROJECT_ROOT ?= $(abspath $(CONFIG_DIR)/..)
export FLOW_SCRIPTS  = $(PROJECT_ROOT)/flow

# ----------------------------------------------------------------------------
# Design and platform
# ----------------------------------------------------------------------------

export DESIGN_NAME     = raid_engine
export DESIGN_NICKNAME = raid_engine
export PLATFORM        = sky130hd
export PLATFORM_DIR    = $(PROJECT_ROOT)/build/platform/sky130hd

# Cell library of each timing corner, read by flow/make_platform.py. The
# first corner's libraries also serve as LIB_FILES.
LIB_CORNERS = slow:ss_100C_1v60 typical:tt_025C_1v80 fast:ff_n40C_1v95

# Unit R and C of each corner, fitted to extraction with the rules that
# sign-off uses at that corner (max at slow, min at fast). The first
# corner's table also serves sessions that define no corners.
RC_TABLES = slow:$(CONFIG_DIR)rc_table.csv fast:$(CONFIG_DIR)rc_table_min.csv

export VERILOG_FILES     ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang

# The SDC is read again after the clock tree, when ORFS has dropped SDC_FILE.
export SDC_FILE      = $(PROJECT_ROOT)/constraints/func.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# Scan enable and test mode stay free in the flow, so that shift paths get
# their hold repair. Sign-off holds them by case analysis in each mode.
export FLOW_TEST_INPUTS = free

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

SRAM_VIEWS = $(PLATFORM_DIR)/sram
SRAM_GDS   = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds

export ADDITIONAL_LEFS = $(SRAM_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
                         $(SRAM_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
export ADDITIONAL_LIBS = $(SRAM_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
                         $(SRAM_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
export ADDITIONAL_GDS  = $(SRAM_GDS)/sky130_sram_1kbyte_1rw1r_32x256_8.gds \
                         $(SRAM_GDS)/sky130_sram_2kbyte_1rw1r_32x512_8.gds

# The SRAMs have a typical view only, which every corner reads.
export CORNERS = slow fast

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The kit's adder map builds ripple carries out of fa cells, which put the
# 48-bit adds at 26 ns at the slow corner, so ABC maps the adders as logic.
export SYNTH_HIERARCHICAL     = 1
export ABC_AREA               = 0
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 12500

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# flow/floorplan.py writes the die, pins and macro placement from the
# synthesised netlist before this stage.
FLOORPLAN_DIR = $(WORK_HOME)/floorplan
-include $(FLOORPLAN_DIR)/floorplan.mk

export FOOTPRINT_TCL       = $(FLOORPLAN_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/macros.tcl
export PDN_TCL             = $(FLOW_SCRIPTS)/pdn.tcl

export MIN_ROUTING_LAYER     = met1
export MIN_CLK_ROUTING_LAYER = met3
export MAX_ROUTING_LAYER     = met4

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Timing-driven global placement calls repair_design at each overflow step,
# which ran over 40 minutes on one thread at this size, so placement is
# driven by wire length and timing is repaired after it. At a density of
# 0.45 the child-port and splitter logic filled its 50 um bins to 0.75 to
# 0.80 after repair, where detailed routing failed (record 010); 0.38 cost
# 0.06 ns at placement (record 011).
export PLACE_DENSITY          = 0.38
export GPL_TIMING_DRIVEN      = 0

# buffer_ports otherwise takes the smallest buffer by area, a delay cell
# (clkdlybuf4s15_1) that adds about 0.6 ns to every port path at the slow corner.
export BUFFER_PORTS_ARGS      = -buffer_cell sky130_fd_sc_hd__buf_4
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_RESIZE_TCL         = $(FLOW_SCRIPTS)/resize_pre.tcl
export PRE_DETAIL_PLACE_TCL   = $(FLOW_SCRIPTS)/legalise.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_SCRIPTS)/place_post.tcl

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# flow/clock_gates.tcl copies each clock gate into leaf drivers of at most
# 12 registers and an estimated 36 fF, about 125 ps at the typical corner,
# which leaves a fifth of the slew limit to routing. The tree is
# then built from the two clock roots alone, so that the gates, the SRAM
# clock pins and the free registers are sinks of one tree per clock, and no
# gate gets a subtree of its own. Free registers and gates are clustered
# alike, 12 within 100 um, since a leaf of 20 free registers reached
# 157 ps at the typical corner in trial c4.
export CLOCK_GATE_SINKS = 12
export CLOCK_GATE_LOAD  = 36
export CTS_ARGS = -clk_nets {clk_root pclk_root} -sink_clustering_enable -repair_clock_nets \
                  -macro_clustering_size 12 -macro_clustering_max_diameter 100 \
                  -sink_clustering_size 12 -sink_clustering_max_diameter 100

export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/post_cts.tcl
export SETUP_SLACK_MARGIN     = 0.0
export HOLD_SLACK_MARGIN      = 0.10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The router's rounds stall at a few hundred routing cells of overflow in the
# child-port logic (record 008), so the route is passed to detailed routing,
# which judges it, and the congestion report stays with the run. Its overflow
# is least near round 15 and grows again from round 21, when it runs nets
# straight over the macros (1,060 cells of overflow after 15 rounds, 1,864
# after 30, record 016).
export GLOBAL_ROUTE_ARGS     = -congestion_iterations 15 -congestion_report_iter_step 5 -allow_congestion -verbose
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)/grt_pre.tcl
# Antennas are repaired by flow/grt_antenna.tcl in POST_GLOBAL_ROUTE_TCL, with
# a ratio margin and diodes only, in place of the stock repair.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_post.tcl
export SKIP_ANTENNA_REPAIR   = 1

# The routed nets' parasitics took setup from -0.113 ns after the tree to
# -2.196 ns (record 009), mostly through long nets with slews over 2 ns, so
# slew, capacitance and timing are repaired again after global routing.
export SKIP_INCREMENTAL_REPAIR = 0

# ----------------------------------------------------------------------------
# Detailed routing and finishing
# ----------------------------------------------------------------------------

export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/legalise.tcl

# In p7 the detailed route reached no marker after 46 iterations, then the
# antenna repair after it added 4,174 diodes and the route started again from
# 83,570 markers (record 013), since the global routes then had 4,174
# antenna nets. The antennas are now repaired on the global routes first,
# and the few left by the detailed route get diodes in a stage of their own
# with every routed cell locked (flow/drt_antenna.tcl, run by flow/flow.mk),
# in place of the stock repair.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export USE_FILL             = 1
export SKIP_REPORT_METRICS  = 1
