# Zipaquira-PWC flow settings

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# design
export DESIGN_NAME = pwc
export DESIGN_NICKNAME = pwc
export PLATFORM = asap7
export PLATFORM_DIR ?= $(PROJECT_DIR)/build/flow/platform/asap7
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/pwc_func.sdc
export SCAN_SDC_FILE = $(PROJECT_DIR)/constraints/pwc_scan.sdc

# macros
SRAMS = fakeram_256x128 fakeram7_64x256 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
# LVT comes first, so flops and clock buffers are LVT and SLVT serves only where timing needs it.
export ASAP7_USE_VT = LVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
# The stock full and half adder map gives slow ripple chains at this clock.
export ADDER_MAP_FILE =
export POST_SYNTH_TCL = $(FLOW_DIR)/hooks/synth.tcl

# floorplan
# Macros take 15,050 um2 and the standard cells about 7,600 um2. At 50% utilization the core
# is 45,300 um2, which at 1.5:1 is 260.7 x 173.8 um, rounded to 4,828 sites by 644 rows.
export DIE_AREA = 0 0 264.924 178.2
export CORE_AREA = 2.106 2.16 262.818 176.04
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/hooks/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/hooks/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
# A region under each pair's channel mouth holds its entry compares and fill stage, 240 um2 a pair.
export PAIR_REGION_TYPE ?= EXCLUSIVE
export PAIR_REGION_WIDTH = 40
export PAIR_REGION_HEIGHT = 16
export IO_CONSTRAINTS = $(FLOW_DIR)/hooks/pins.tcl
export PDN_TCL = $(FLOW_DIR)/hooks/pdn.tcl

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/hooks/global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/hooks/repair_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/hooks/detail_place.tcl

# scan
export SCAN_CHAINS = 16
export SCAN_SYNC_FIRST = */first_stage*

# timing repair
# The tree stage repairs hold to 10 ps. Each scan chain is regrouped by leaf net once the tree is
# built, so most hops launch and capture on one leaf net, whose skew routing does not change, and such
# a direct QN to SI hop has about 16 ps of hold slack at FF (clock to QN 30.5 ps against 5 ps of hold
# time and 10 ps of uncertainty, run 11). The 20 ps margin of run 10 gave 11,533 hold buffers, 8,872 of
# them driving only scan inputs. Hops between branches and the other paths are repaired again at global route.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# clock tree
# The tree is built of SLVT buffers and gates, whose delay at SS is about 15% below LVT's: with LVT the
# latest sink read 368.6 ps at SS in run 13, against 350. The tree builder puts its root rule of double
# spacing on the trunks.
# Each clock gate is split into one gate for each cluster of at most 16 registers within 24 um, placed with
# its cluster, and the tree is built on the clock ports' nets only, so each gate drives its cluster directly
# as a leaf buffer would. With a tree below each gate as well, the register tree was padded with three
# delay buffers to match it, and the tree stage read up to 304.0 ps at SS with 4,172 tree buffers, against
# 231.3 ps with 667 on the same placement (run 12).
export CLOCK_GATE_MASTER = ICGx5_ASAP7_75t_SL
export CLOCK_GATE_SINKS = 16
export CLOCK_GATE_SPAN = 24
# A cluster of fewer than twice CLOCK_GATE_MIN_SINKS registers is cut for its span only beyond
# CLOCK_GATE_MERGE_SPAN um, and a cluster of up to CLOCK_GATE_SMALL_SINKS registers gets the small gate.
# Release 1.1 cut every cluster at CLOCK_GATE_SPAN, used one gate and built the tree with the tree builder's
# 4 gates on a leaf and its dummy loads. Run 25 left small clusters uncut at any span and gave 999 gates
# instead of 1,458, but one dependency row's gate then drove 6 registers over 157 um, with 258.8 ps of
# clock slew at TT at sign-off. Here clusters of fewer than 8 registers are left uncut within 32 um, and
# the tree takes up to 8 gates on a leaf and no dummy loads: on run 22's placement that gave 1,357 gates,
# 482 tree buffers, a clock power estimate of 11.69 mW against 13.83 and a worst clock-pin slew of 36.5 ps
# at TT by global route's estimate (run 24, trial 10).
export CLOCK_GATE_MIN_SINKS = 4
export CLOCK_GATE_MERGE_SPAN = 32
export CLOCK_GATE_SMALL_MASTER = ICGx2_ASAP7_75t_SL
export CLOCK_GATE_SMALL_SINKS = 0
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_SL -clk_nets {clk hclk} \
  -dont_use_dummy_load -macro_clustering_size 8
export PRE_CTS_TCL = $(FLOW_DIR)/hooks/clock_tree.tcl

# timing repair after the tree
# Timing is repaired in the hook once the SDC has been read again with the tree built.
export SKIP_CTS_REPAIR_TIMING = 1
export TREE_SDC_FILES = $(SDC_FILE) $(SCAN_SDC_FILE)
export POST_CTS_TCL = $(FLOW_DIR)/hooks/repair_tree.tcl
# tree levels between the net that clocks each SRAM through a buffer of its own and the leaf nearest to it
# At 0 each SRAM is hung on the leaf itself, as in release 1.1. The SRAM models hold every input 50 ps at
# each corner: clocked from a leaf, the SRAMs took 2,493 hold buffers on their write data at the tree stage
# of run 22, and 106 at 2 levels (run 24, trial 3). In run 27's clock report at SS the SRAM clock pins
# arrive at 197.2 to 262.2 ps and the gated flops at 251.6 to 323.3 ps, 54 to 61 ps later. Every SRAM
# input had at least 224 ps of setup slack at SS in run 22. Release 1.2 clocks the SRAMs from 2 levels up.
export CLOCK_SRAM_LEVELS = 2

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/hooks/global_route.tcl
# Global routing weighs each layer's resistance when it assigns layers. Without it, run 45's router
# sent a clock net that crosses the east tag macro 278.2 um round the macros for 109.4 um of pins, and
# the latest clock pin read 485.9 ps at SS. With it, on the same tree stage, that net ran 124.8 um, the
# latest clock pin read 333.5 ps and the worst setup before any repair -60.9 ps against -847.5 ps (run 47).
export ENABLE_RESISTANCE_AWARE = 1
# The flow's own repair at global route also repairs hold, one rerouted endpoint at a time,
# so the hook repairs slew and setup only.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/hooks/route_repair.tcl
# margins of the repair at global route: setup and hold in ps, slew and capacitance in percent of the limit
# Global route's estimate read the worst setup at -5.6 ps after its repair in run 13, and sign-off
# read -50.0 ps on the same path after routing; in run 14 it read +16.1 ps after a repair to 20 ps,
# and sign-off -8.3 ps. Release 1.3 repaired setup there to 40 ps, and the ECO's extraction read the
# routed layout 54.5 ps below global route's +32.1 ps (run 32). With the routing layers' capacitance
# from the stack's rules file (flow/stack.py), the routed extraction of run 32 timed with its coupling
# scaled to the kit's capacitance read 38.8 ps higher, which leaves 15.7 ps of that drop to lengths,
# resistance and the clock tree. The aim of +30 ps at sign-off and those 15.7 ps give 45.7 ps; the
# repair ended 7.9 ps under its margin on run 32, so setup is repaired to 54 ps.
export ROUTE_SETUP_MARGIN = 54
export ROUTE_HOLD_MARGIN = 10
export ROUTE_SLEW_MARGIN = 20
# rounds of halfway buffers on the nets that are still over the margin after the last repair_design
export ROUTE_SLEW_ROUNDS = 3
# setup paths at SS that the stage writes from its final estimate (flow/grt_paths.tcl), one to an endpoint
export GRT_PATHS_COUNT = 200
# setup slack at SS, in ps, that global route must reach, with no overflow, before detailed routing
# The gate is the bar, a sign-off slack of 0 ps, plus the drop from global route's estimate to the
# routed extraction that remains with the rules file's wire values, less what the ECO's threshold swap
# gains on a functional path, plus the spread between builds of one commit at the pinned thread count.
# The drop of the worst path was 31.9 ps in run 39 and 48.7 ps in run 41 (from +57.6 to +8.9 ps). The
# swap gained 20.1 ps on run 35's worst path, the dependency merge; on run 41's, which held only
# buffers, it gained nothing, and those paths from scan_en keep ECO_SCAN_EN_MARGIN. Runs 39, 40 and
# 41 wrote byte-equal databases through the tree stage, so the spread counts 0 ps. Release 1.4 (run 41)
# was built with a gate of 16 ps, set from run 32's scaled extraction before these drops were measured.
export ROUTE_GATE_SETUP = 29
# ps by which global route's repairs tighten scan_en's bound
# The flow's functional timing read the scan_en path 13.0 ps above sign-off's shift mode on run 27's
# routed database and 6.9 ps on run 35's; shift mode read +27.4 ps in release 1.3 (run 32).
export SCAN_EN_ROUTE_MARGIN = 13
# the most scan-enable pins that a net of scan_en's buffer tree may reach and still take a hold buffer
# In run 39 global route's hold repair put a BUFx2 on scan_en's port net, before its input buffer, for
# the hold at FF of registers near the port (u_tracker/snoop_copy_bits[40], +17.9 ps after it), and it
# delayed every scan_en path by 24.6 ps at SS: the worst, to u_ahb_regs/ready_state, ended global route
# at +32.7 ps, the stage's worst. Hold repairs keep off the nets that reach more than this many pins,
# so a hold buffer delays only the few paths it serves.
export SCAN_EN_HOLD_REACH = 64

# ECO on the routed database, in the default flow since run 15 (make route runs it, and make eco alone)
# It repairs slew, capacitance and hold on the routed parasitics. It leaves setup
# alone: a setup repair there stopped on run 12's database when a move asked the incremental global
# route for a pin's segment, which a detailed-routed net does not have (GRT-0703).
# On run 11's routed database the ECO inserted 351 hold buffers and routed their nets, with the 1,399
# untouched nets that cross the new cells, to 0 violations in 12 passes, and took 58 minutes on
# 4 threads. Hold went from -53.1 to +7.9 ps at SS and from -54.7 to -1.8 ps at FF.
# On run 13's routed database it inserted 15 slew buffers and resized one cell, routed their 31 nets,
# the 189 untouched nets that cross them and the 101 that end on a pin at a window edge of the router
# to 0 violations in 7 passes in one round, and took 29 minutes on 4 threads. Pins over the slew limit
# went from 3 to 0 by its extraction, and hold stayed at +8.0 ps at SS and +0.5 ps at FF. Sign-off's
# slack and electrical checks then read no pin over the slew limit (worst 303.5 ps at SS), setup at SS
# -17.6 ps in func mode (from -50.0) and -1.5 ps in shift mode (from -0.9), and hold +0.3 ps at FF.
# The routed database is repaired to a small hold margin only: a 20 ps margin there added twice the
# cells for the same hold TNS on run 9's database, and every new cell reroutes its nets. The ECO's
# extraction read hold at FF 0.2 ps above sign-off's on run 13, and run 14 missed hold at FF by 1.9 ps
# on three port paths, so the margin was 5 ps. On run 15 the ECO's extraction read hold at FF +4.9 ps
# where sign-off read -0.2 ps (scan_in[4] to u_array_pipe/update_row[157]/SI), so the margin is 10 ps.
export ECO_HOLD_MARGIN = 10
# slew and capacitance margin of the ECO, in percent of the limit
export ECO_SLEW_MARGIN = 10
# buffer that the ECO puts halfway on a net that repair_design leaves over the slew limit
# On run 19, sign-off read two pins of one 110 um net over the limit after the ECO (400.8 ps).
export ECO_SLEW_BUFFER = BUFx10_ASAP7_75t_L
export ECO_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)
# setup margin of the ECO's swap of logic cells to SLVT, at the ECO's extraction, and its rounds
# On run 19's routed database the ECO's extraction read -41.2 ps at SS before the ECO, on the
# merged row's slot registers of the dependency unit from u_array_pipe/evict_valid. Release 1.3 swapped
# to 10 ps. The ECO's last reading equals sign-off's func mode (run 35), so the margin is the aim of
# +30 ps at sign-off.
export ECO_VT_MARGIN = 30
# setup margin of the swap on paths from scan_en, in ps at the ECO's extraction
# The ECO times one mode with the global route constraints, which read the scan_en path 13.0 ps above
# the mode constraints on run 27's routed database (the Flow notes, section The ECO). Until the ECO
# times the mode constraints, paths from scan_en take the aim of +30 ps and that gap.
export ECO_SCAN_EN_MARGIN = 43
export ECO_VT_ROUNDS = 4
# setup slack, in ps at the ECO's extraction, that every pin of an SLVT logic cell must have for the ECO
# to swap it back to LVT, and the slack under which a path's swapped cells are put back
# Off (0): run 28 took it through sign-off at 60 and 25 ps and lost 25.4 ps of setup at SS for 0.188 mW.
export ECO_VT_RECOVER_MARGIN = 0
export ECO_VT_RECOVER_FLOOR = 25

# final report and GDS
# The SRAM kit ships no layout, so the macro cells stay empty in the GDS.
export GDS_ALLOW_EMPTY = fakeram.*
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/hooks/final_names.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/hooks/final_report.tcl
