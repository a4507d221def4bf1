# ---------------------------------------------------------------------------
# config.mk  flow settings of the dlrx block
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Design and machine
# ---------------------------------------------------------------------------
export DESIGN       = dlrx
export PLATFORM     = asap7
export FLOW_HOME   ?= /opt/orfs/flow
export PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
export NUM_THREADS  = 8

# ---------------------------------------------------------------------------
# Kit views
# ---------------------------------------------------------------------------
# RVT comes first and sets the units; LVT and SLVT follow for speed.
VT_TAGS = R L SL
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR = $(PLATFORM_DIR)/lef

slow_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)VT_SS_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)VT_SS_nldm_220122.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_OA_$(1)VT_SS_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)VT_SS_nldm_220123.lib \
            $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)VT_SS_nldm_211120.lib.gz

fast_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)VT_FF_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)VT_FF_nldm_220122.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_OA_$(1)VT_FF_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)VT_FF_nldm_220123.lib \
            $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)VT_FF_nldm_211120.lib.gz

typical_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)VT_TT_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)VT_TT_nldm_220122.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_OA_$(1)VT_TT_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)VT_TT_nldm_220123.lib \
               $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)VT_TT_nldm_211120.lib.gz

export TECH_LEF        = $(LEF_DIR)/asap7_tech_1x_201209.lef
export SC_LEFS         = $(foreach vt,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export SLOW_LIB_FILES  = $(foreach vt,$(VT_TAGS),$(call slow_libs,$(vt)))
export FAST_LIB_FILES  = $(foreach vt,$(VT_TAGS),$(call fast_libs,$(vt)))
export TYPICAL_LIB_FILES = $(foreach vt,$(VT_TAGS),$(call typical_libs,$(vt)))
export MACRO_NAMES     = fakeram_256x64 fakeram_256x128
export MACRO_LEFS      = $(foreach m,$(MACRO_NAMES),$(LEF_DIR)/$(m).lef)
export MACRO_LIB_FILES = $(foreach m,$(MACRO_NAMES),$(LIB_DIR)/$(m).lib)
export SET_RC_TCL      = $(PLATFORM_DIR)/setRC.tcl
export MAKE_TRACKS     = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export RCX_RULES       = $(PLATFORM_DIR)/rcx_patterns.rules
export GDS_FILES       = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export LAYER_TECH      = $(PLATFORM_DIR)/KLayout/asap7.lyt

# Thin cells crowd the pins, and scan twins and clock gates are placed by
# the flow alone.
export DONT_USE_CELLS  = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
# DFFHQx4 and DFFLQx4 have no scan twin.
export SYNTH_DONT_USE_CELLS = DFFHQx4_* DFFLQx4_*
export SYNTH_EFFORT         = medium
export SDC_FILE             = constraints/dlrx_func.sdc
export SHIFT_SDC_FILE       = constraints/dlrx_shift.sdc

SYNTH_VARS = VT_TAGS SYNTH_DONT_USE_CELLS SYNTH_EFFORT DONT_USE_CELLS NUM_THREADS

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# The outline frozen at RTL freeze (release 1.0), where the scan-inserted
# cells and macros filled 53% of a 2:1 core. Later RTL keeps it.
export CORE_WIDTH       = 219.24
export CORE_HEIGHT      = 109.62
export CORE_MARGIN      = 1.08
export PLACE_SITE       = asap7sc7p5t

# Macro column. Each channel faces the signal and clock pins of two macros
# (2 x 267 on M4), and every pin needs a vertical M3 track to leave its
# edge, so a channel is at least 534 x 0.036 = 19.2 um wide, plus the
# tracks that the supply vias inside it take. W1 and W2 stand back to
# back 2 um apart, and W3 and the staging macros likewise, since neither
# pair has pins on the facing edges. The staging macros stand at least two
# rows apart, at the first place that lies on both the row and the M4 grid
# (1.2 um). The column starts further west by what the channels gained,
# because the logic west of it was the least dense (37%).
export MACRO_COLUMN_START = 0.2156
export WDATA_CHANNEL      = 20.47
export WDATA_BACK_GAP     = 2
export STAGE_GAP          = 2
export STAGE_STACK_GAP    = 0.54
export MACRO_HALO         = 1.08
export ROW_MIN_WIDTH      = 6

# Density limits keep room for the nets that cross the column: in the
# strips at the north and south mouths of each channel, where the crossing
# nets turn, and in a band along the pin edge of W1 and W3, where the nets
# of the channel climb to M6 to pass over the macro.
export MOUTH_DENSITY = 40
export MOUTH_LENGTH  = 6
export EDGE_DENSITY  = 40
export EDGE_WIDTH    = 3

# M5 straps every 5.4 um over the whole core, 0.12 um wide. M8 and M9
# straps 2 um wide and 1 um apart, VDD and VSS in turn, so that a feed point
# anywhere on the block is at most 3 um from an M8 strap of its net.
export STRAP_PITCH = 5.4
export STRAP_WIDTH = 0.12
export M8_WIDTH    = 2.0
export M8_SPACING  = 1.0
export M8_PITCH    = 6.0
export M8_OFFSET   = 1.0
export M9_WIDTH    = 2.0
export M9_SPACING  = 1.0
export M9_PITCH    = 6.0
export M9_OFFSET   = 1.0

# The core clock pin stands within this span (um) east of the pass-through
# bus, the nearest the south edge lets it come to the middle of the block.
export CLOCK_PIN_SPAN = 2

# The pass-through pins and stages start this far east of W1's west edge.
export PASSTHRU_INSET = 4

# Pins on M4 at the west and east edges, on M5 at the north and south edges,
# at the places of release 1.2, as its LEF gives them (flow/lef_pins.py on
# the LEF of run 20).
export PIN_LAYER_HOR = M4
export PIN_LAYER_VER = M5
export PIN_TABLE     = flow/pins_release_1_2.txt

export TAP_CELL       = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE   = 25

# Signals on M2 to M7 (M1 carries pin access only), supplies on M1, M2, M5, M8
# and M9.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

FLOORPLAN_VARS = CLOCK_PIN_SPAN CORE_WIDTH CORE_HEIGHT CORE_MARGIN PLACE_SITE MACRO_COLUMN_START \
                 WDATA_CHANNEL WDATA_BACK_GAP STAGE_GAP STAGE_STACK_GAP MACRO_HALO MOUTH_DENSITY MOUTH_LENGTH \
                 EDGE_DENSITY EDGE_WIDTH STRAP_PITCH STRAP_WIDTH M8_WIDTH M8_SPACING M8_PITCH M8_OFFSET M9_WIDTH M9_SPACING M9_PITCH M9_OFFSET PASSTHRU_INSET ROW_MIN_WIDTH PIN_LAYER_HOR PIN_LAYER_VER \
                 TAP_CELL TAP_DISTANCE MIN_ROUTING_LAYER MAX_ROUTING_LAYER DONT_USE_CELLS NUM_THREADS

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
export PLACE_DENSITY   = 0.62
export PLACE_SEED      = 1

# Each pass-through run over the macros gets a driver of strength 13, and
# of the fastest flavour, because the run's wire alone takes the slew at the
# far D pin to about 60 ps at SS and the driver's own edge adds to it.
export PASSTHRU_DRIVER    = INVx13
export PASSTHRU_DRIVER_VT = SL

# Repair keeps a tenth of the slew and load limits for the wires that
# routing adds.
export SLEW_MARGIN     = 10
export CAP_MARGIN      = 10
export SCAN_CORE_CHAINS = 12
export SCAN_PHY_CHAINS  = 3
export SCAN_RING_CHAINS = 1
export SCAN_ENABLE_FANOUT = 24
export SCAN_ENABLE_BUFFER = BUFx4_ASAP7_75t_R
export SCAN_ENABLE_UPPER_BUFFER = BUFx12f_ASAP7_75t_R

# Spare cells for metal-only changes. Each control region gets the set of
# one change of release 1.2's size around its centre, the median of the
# register medians of its units. A unit is a comma-separated list of
# register name patterns. Each tile of the core gets a clump of the spread
# set and one cell of the turn, at the median of its cells beyond
# SPARE_SPREAD_CLEAR um of every region. NAND2 inputs are tied high and all
# others low, at most SPARE_TIE_PINS pins a tie. Nets above
# SPARE_ROUTE_FANOUT pins, which the tree and repair buffer later, stay out
# of the route that finds the congested gcells.
export SPARE_PREFIX        = spare_
export SPARE_REGIONS       = regs replay crc queues fifo
export SPARE_CENTRE_regs   = u_regs.* u_ring.*
export SPARE_CENTRE_replay = u_replay.*
export SPARE_CENTRE_crc    = u_crc.run_*,u_crc.prev_*,u_crc.saved_q*,u_crc.pair_ok*,u_crc.s1_valid*
export SPARE_CENTRE_queues = u_unpack.* \
                             u_rd_queue.head_q*,u_rd_queue.tail_q*,u_rd_queue.total_q*,u_rd_queue.room*,u_rd_queue.burst_room*,u_rd_queue.out_valid* \
                             u_wr_queue.head_q*,u_wr_queue.tail_q*,u_wr_queue.total_q*,u_wr_queue.room*,u_wr_queue.burst_room*,u_wr_queue.out_valid*
export SPARE_CENTRE_fifo   = u_phy_fifo.read_count*,u_phy_fifo.read_gray*,u_phy_fifo.hold_age*,u_phy_fifo.word_valid* \
                             u_flit_asm.phase_q*,u_flit_asm.remaining_q*,u_flit_asm.s1_*,u_flit_asm.w0_*
export SPARE_REGION_SET    = SDFHx1_ASAP7_75t_R:4 NAND2x1_ASAP7_75t_R:10 NOR2x1_ASAP7_75t_R:10 INVx1_ASAP7_75t_R:13 \
                             BUFx2_ASAP7_75t_R:1 AOI21x1_ASAP7_75t_R:8 OAI21x1_ASAP7_75t_R:2 XOR2x1_ASAP7_75t_R:1 \
                             XNOR2x1_ASAP7_75t_R:1
export SPARE_SPREAD_TILES  = 4x2
export SPARE_SPREAD_CLEAR  = 15
export SPARE_SPREAD_SET    = SDFHx1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R
export SPARE_SPREAD_TURN   = BUFx2_ASAP7_75t_R XOR2x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R
export SPARE_HIGH_MASTERS  = NAND2x1_ASAP7_75t_R
export SPARE_TIE_LOW       = TIELOx1_ASAP7_75t_R
export SPARE_TIE_HIGH      = TIEHIx1_ASAP7_75t_R
export SPARE_TIE_PINS      = 24
export SPARE_PITCH         = 2.16
export SPARE_ROUTE_FANOUT  = 100

SPARE_VARS = SPARE_PREFIX SPARE_REGIONS $(foreach region,$(SPARE_REGIONS),SPARE_CENTRE_$(region)) SPARE_REGION_SET \
             SPARE_SPREAD_TILES SPARE_SPREAD_CLEAR SPARE_SPREAD_SET SPARE_SPREAD_TURN SPARE_HIGH_MASTERS SPARE_TIE_LOW SPARE_TIE_HIGH \
             SPARE_TIE_PINS SPARE_PITCH SPARE_ROUTE_FANOUT

PLACE_VARS = PLACE_DENSITY PLACE_SEED PASSTHRU_DRIVER PASSTHRU_DRIVER_VT PASSTHRU_INSET SLEW_MARGIN CAP_MARGIN SCAN_CORE_CHAINS SCAN_PHY_CHAINS SCAN_RING_CHAINS \
             SCAN_ENABLE_FANOUT SCAN_ENABLE_BUFFER SCAN_ENABLE_UPPER_BUFFER DONT_USE_CELLS NUM_THREADS $(SPARE_VARS) MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
             ROUTE_LAYER_ADJUSTMENT

# ---------------------------------------------------------------------------
# Clock tree and repair after it
# ---------------------------------------------------------------------------
# The stages from the tree on time SS and FF together; the SRAMs have one
# view, which serves both.
TIMING_CORNERS = slow fast

# The tree is built from SLVT buffers, whose shorter latency leaves less for
# the aging derates to spread, and each SRAM clock pin gets a BUFx16f of its
# own. Clock wires are estimated as M5, between the M6 and M7 trunks and the
# leaves on the lower layers.
export CTS_BUFFERS        = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CTS_ROOT_BUFFER    = BUFx16f_ASAP7_75t_SL
export CTS_MACRO_BUFFER   = BUFx16f_ASAP7_75t_SL
export CTS_WIRE_LAYER     = M5
export CTS_GATE_CELL      = ICGx5_ASAP7_75t_SL
export CTS_MAX_SKEW       = 30
export CTS_MAX_SLEW       = 33
export CLOCK_TRUNK_LAYERS = M6-M7

# Setup is repaired, and slack given back for area and power, down to a
# margin, so that the sign-off, which reads about 10 ps more than the flow,
# keeps the +37 ps of release 1.0. Without it one run ended at +10.6 ps in
# the flow. Hold is repaired to a few ps past zero at both corners.
export SETUP_MARGIN       = 45
export HOLD_MARGIN        = 5
export HOLD_CELLS         = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

CTS_VARS = TIMING_CORNERS SPARE_PREFIX SCAN_CORE_CHAINS SCAN_PHY_CHAINS SCAN_RING_CHAINS CTS_BUFFERS CTS_ROOT_BUFFER CTS_MACRO_BUFFER CTS_WIRE_LAYER CTS_GATE_CELL CTS_MAX_SKEW CTS_MAX_SLEW \
           CLOCK_TRUNK_LAYERS SETUP_MARGIN HOLD_MARGIN HOLD_CELLS SLEW_MARGIN CAP_MARGIN DONT_USE_CELLS NUM_THREADS

# ---------------------------------------------------------------------------
# Power estimate
# ---------------------------------------------------------------------------
# Release 1.2's final database (run 20) estimates to 11.316 mW of standard
# cells on placement wires, against 13.148 mW at sign-off, so estimates are
# scaled by 13.148 / 11.316.
export POWER_ESTIMATE_SCALE = 1.162

# ---------------------------------------------------------------------------
# Routing and final views
# ---------------------------------------------------------------------------
# The routing layers are the floorplan's. Fill goes in after routing, and
# takes fillers alone, since decaps put in then can break spacing to wires.
# Each threshold flavour has its own fillers, which must meet their implant.
export FILL_CELLS         = $(foreach vt,$(VT_TAGS),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# The global router holds back this share of each layer, so that the
# detailed router finds room at the mouths of the SRAM channels. With the
# 32-entry queues the route closes only up to 0.05. A run over an SRAM
# longer than MACRO_RUN_LIMIT (um) needs a driver of strength 12.
export ROUTE_LAYER_ADJUSTMENT = 0.05
export MACRO_RUN_LIMIT        = 36
export ROUTE_END_ITERATION    = 10

# A pass-through run whose two neighbouring tracks both carry other wire over
# more than RUN_COUPLING_LIMIT (um) of its length is routed again with twice
# the spacing in the last stage. On run 31 the six runs over 40 um held the
# sign-off's three worst slews at the north D pins (76.5 ps with 80 um
# coupled on both sides, 68.3 and 68.2 ps) and the fifth (64.9 ps); the
# other two read 58.2 and 56.1 ps.
export RUN_COUPLING_LIMIT     = 40
export RUN_COUPLING_LAYERS    = M5,M7

# A clock net that reads over CLOCK_SLEW_AIM (ps) at a sink on the routed
# wires gets its tree buffer one size up in the last stage. The bar is 43 ps
# at SS (own check); run 31 read 43.4 ps on a gated branch's trunk net whose
# BUFx6f the clock-tree stage had sized on placement wires.
export CLOCK_SLEW_AIM         = 41

ROUTE_VARS = TIMING_CORNERS MIN_ROUTING_LAYER MAX_ROUTING_LAYER CLOCK_TRUNK_LAYERS ROUTE_LAYER_ADJUSTMENT MACRO_RUN_LIMIT ROUTE_END_ITERATION FILL_CELLS SETUP_MARGIN HOLD_MARGIN HOLD_CELLS \
             SLEW_MARGIN CAP_MARGIN DONT_USE_CELLS NUM_THREADS
FINAL_VARS = $(ROUTE_VARS) RUN_COUPLING_LIMIT RUN_COUPLING_LAYERS CLOCK_SLEW_AIM CTS_BUFFERS
