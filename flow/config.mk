# rmsc layout settings

# Design
export DESIGN_NAME = rmsc
export DESIGN_NICKNAME = rmsc
export PLATFORM = asap7
export SDC_FILE = $(PROJECT_ROOT)/constraints/rmsc_flow.sdc
export SYNTH_NETLIST_FILES = $(SYNTH_NETLIST)

# Libraries
# The first Vt gives the flops. The clock tree takes SLVT buffers (Clock tree, below).
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export SRAM_MASTERS = fakeram_256x128 fakeram7_64x256 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)
export ADDITIONAL_LIBS = $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(master).lib)

# Corners and layers
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/scripts/layer_rc.tcl

# Floorplan
# Release 2.0 fits a slot of at most 31,000 um2. The die is the largest 2:1 rectangle inside
# it whose core is a whole number of row pairs, rounded down: 248.40 x 124.20 um.
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/scripts/outline.tcl
export FLOORPLAN_SLOT_AREA = 31000
export FLOORPLAN_ASPECT = 2
export FLOORPLAN_MARGIN = 1.08
export FOOTPRINT_TCL = $(PROJECT_ROOT)/scripts/pins.tcl

# Scan
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/scripts/scan_swap.tcl
export SCAN_FLOP_MASTER = SDFH
export SCAN_CHAINS = 8

# Macros
# Each line-buffer channel holds its pair's read registers, write-back merge, address drivers
# and hold buffers.
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/scripts/macros.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_ROOT)/scripts/check_macros.tcl
export LINEBUF_CHANNEL = 10.8
# u_pdaf stands a halo's width from u_lb0, with no row between them, as u_cs stands from u_lb5.
# The ingress sits north of u_pdaf, beside the west stream pins.
export PDAF_GAP = 2.16

# Taps and keep-outs
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# Power grid
# Each net's straps on M6 to M9 repeat every 10.8 um, so that every SRAM has both nets on M7
# above it, and the pattern is centred in the core.
export PDN_TCL = $(PROJECT_ROOT)/scripts/pdn.tcl
export PDN_PITCH = 10.8
export POST_PDN_TCL = $(PROJECT_ROOT)/scripts/check_supplies.tcl

# Bit slices
# The bands span the 40 um between u_cs and the kernel tables. At half of each row the 24 bands
# would stack 19 rows a band, higher than the core. At 60% they stack 16 rows, 103.7 um of the
# 122.0 um core (run F2).
export SLICE_FILL = 0.6
# Registers of 1.35 um spread evenly at 60% leave 0.9 um between them. Two columns side by side
# leave 1.8 um, which takes a spare flop or most logic cells.
export SLICE_GROUP = 2
export SLICE_SITES = $(RESULTS_DIR)/3_slices.tsv

# Spare cells
# Clusters of one each of SPARE_CELLS and a tie pair are added after the slices and before the
# chains are stitched, at a diagonal lattice of SPARE_PITCH (every second point of a square grid), the
# full grid east of the column-sum SRAM, a column every SPARE_CHANNEL_PITCH down each
# line-buffer channel, and at any logic cell still beyond SPARE_REACH of a cluster. A reach
# of 24 um leaves 6 um of the 30 um limit for a cluster's own width and legalization.
# The gates are LVT like the flops, which keeps them out of the SLVT share.
export SPARE_PREFIX = spare_
export SPARE_PITCH = 24
export SPARE_CHANNEL_PITCH = 28
export SPARE_REACH = 24
# Once laid, a cluster counts at its farthest cell, as the spare check measures it. Clusters in
# rows crowded by the slices spread over 10 um, so every logic cell must then lie within 28.5 um of
# one, which leaves 1.5 um for the legalization of the logic around the fixed spares.
export SPARE_LAID_REACH = 28.5
# A cluster's cell is first sought within SPARE_NEAR_SITES steps (20 sites, 1.1 um, either way) of its place in
# the cluster's rows and in six rows either side, before further along its own rows.
export SPARE_NEAR_SITES = 40
export SPARE_CELLS = INVx2_ASAP7_75t_L INVx4_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L \
  NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L \
  SDFHx1_ASAP7_75t_L
export SPARE_TIES = TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L

# Placement
export PRE_RESIZE_TCL = $(PROJECT_ROOT)/scripts/check_constraints.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/scripts/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/scripts/repair_placed.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/scripts/check_placed.tcl

# Clock tree
# SLVT buffers, with skew bounded so that the tree does not spend it on data paths. The
# registers behind the window's clock gates lie three levels below them, 165 ps at SS in LVT,
# and every other branch is balanced to theirs. In LVT the insertion moved by 70 ps with the
# builder's first split; in SLVT it stayed within 16 ps on the same placements (run K6), for
# about 25 uW of leakage.
# Setup and hold are repaired after the tree in POST_CTS_TCL, once port budgets follow it.
export PRE_CTS_TCL = $(PROJECT_ROOT)/scripts/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/scripts/cts_post.tcl
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -root_buf BUFx12_ASAP7_75t_SL -max_skew 25
export SKIP_CTS_REPAIR_TIMING = 1
# Repair aims past zero at both checks. The tree's topology moves with small changes of the
# placement, and a run that aimed setup at zero ended 6 ps above it (run C2). On the layout of
# 2.0 an aim of 30 ps ended 48.7 ps above 800 ps, with 56,371 placed cells; 15 ps ends 29.8 ps
# above it, against the bar of 10 ps, with 709 cells fewer (run C5).
export SETUP_SLACK_MARGIN = 15
export HOLD_SLACK_MARGIN = 6
export FLOW_SDC = $(PROJECT_ROOT)/constraints/rmsc_flow.sdc

# Clock spread
# The routed spread came out 3 to 7 ps wider than the tree's, 26.4 and 26.6 ps against the
# release bar of 26.2 ps (run S19). Leaves whose earliest register lies over CLOCK_SPREAD_AIM
# below the latest get a pad in front of their driver after the tree, and over
# CLOCK_ROUTED_AIM after routing, on sign-off's extraction: the smallest of CLOCK_PAD_CELLS
# that closes the gap without passing the latest register.
export CLOCK_SPREAD_AIM = 20
export CLOCK_ROUTED_AIM = 22
export CLOCK_PAD_CELLS = BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L

# Clock gate groups
# The seven stages of the tap shift in u_interp sit behind their own gates, 1 to 12 um apart,
# and the tree split them at the root. Timed early at launch and late at capture over the
# whole tree, with 3 ps of pessimism taken back, each of the 280 links from s14 to s15 missed
# hold and took a buffer, 600 hold buffers in all against the bar of 500 (run S25). After the
# tree, gates within CLOCK_GATE_REACH um of each other whose registers share at least
# CLOCK_GATE_LINKS direct links, and whose clock pins the tree reaches within
# CLOCK_GATE_SPREAD ps of each other, go onto the net of the earliest. Its driver is then
# sized from CLOCK_GROUP_DRIVERS to keep that gate's arrival (302 hold buffers, run K8).
export CLOCK_GATE_LINKS = 32
export CLOCK_GATE_REACH = 20
export CLOCK_GATE_SPREAD = 6
export CLOCK_GROUP_DRIVERS = BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL

# Scan order by the tree
# After the tree, each chain is walked leaf by leaf so that a capturing flop's late clock
# comes at most SCAN_ORDER_SKEW after the launching flop's early clock, once the shared part
# of the tree is taken back. The clock-to-output of about 29 ps at FF, less the SI hold time
# and the 8 ps uncertainty, then leaves about 9 ps of hold. Leaves within SCAN_ORDER_WINDOW
# of the earliest that qualifies are taken nearest first.
export SCAN_ORDER_SKEW = 5
export SCAN_ORDER_WINDOW = 3

# SRAM clock lead
# Each SRAM clock pin is balanced behind a chain of lead buffers that comes out after the
# tree. Three BUFx2 stages take about 51 ps at SS, so the SRAMs run that far ahead.
export SRAM_CLOCK_LEAD = 50
export SRAM_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
export SRAM_LEAD_CELL = BUFx2_ASAP7_75t_L
export SRAM_LEAD_STAGES = 3

# Routing
# Signals and clocks stay on M2 to M7; M8 and M9 carry the grid.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/scripts/grt_post.tcl
# The repair on global routes runs in POST_GLOBAL_ROUTE_TCL.
export SKIP_INCREMENTAL_REPAIR = 1

# Repair after detailed routing
# Setup is repaired on the router's extraction. Hold is repaired on the open extractor's,
# which gives sign-off's figures exactly, since the router's read the worst hold ends up to
# 3.8 ps better (run H1). One aim then serves every end, 1 ps above the 5 ps that the
# statement of work's release bar asks at sign-off.
export RC_EXTRACTOR = openroad
export ECO_HOLD_MARGIN = 6
export ECO_HOLD_ROUNDS = 3
export ECO_HOLD_TOLERANCE = 0.5
export ECO_SETUP_MARGIN = 25

# Final report
export POST_FINAL_REPORT_TCL = $(PROJECT_ROOT)/scripts/final_timing.tcl
