# layout settings by stage, read by flow/flow.mk and handed to the scripts

# libraries
CELL_FLAVOURS  := R L SL
CELL_LEFS      := $(foreach flavour,$(CELL_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
MACRO_MASTERS  := fakeram7_256x256 fakeram_256x64 fakeram7_256x32 fakeram7_128x64
MACRO_LEFS     := $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
SLOW_LIBS      := $(foreach flavour,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib.gz))) \
                  $(foreach flavour,RVT LVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib) \
                  $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
TAP_CELL       := TAPCELL_ASAP7_75t_R
PORT_BUFFER    := BUFx2_ASAP7_75t_R
SITE           := asap7sc7p5t
DONT_USE       := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF* ICG*

# In the speed grade, repair may size the scan flip-flops and the clock gates
# and change their threshold, because the window's flip-flops drive up to a
# dozen loads each and a clock gate's enable ends a port path.
ifeq ($(LEVEL),isernia_1200)
DONT_USE       := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDFL* ICG*DC_*
endif

# floorplan
# The core is fixed for both levels, so that the outline and every pin stay
# where they are when synthesis moves the cell area. It was sized from the
# first synthesis at 50% utilization and 1.25:1, in steps of 2.16 um in
# height and 2.70 um in width, which are whole numbers of rows, sites and M4
# tracks, so that every macro edge lands on the M4 grid.
CORE_WIDTH           := 178.20
CORE_HEIGHT          := 142.56
CORE_UTILIZATION_MIN := 0
CORE_UTILIZATION_MAX := 0.51
CORE_MARGIN      := 2.16
BANK_CHANNEL     := 15.12
EAST_STRIP       := 21.60
MACRO_HALO       := 2.16

# The compact derivative has a core of 58 by 58 steps, the 1.25:1 outline
# nearest 65% starting utilization, held between 63% and 65%. Its bank
# channels are 12 um, so that the free rows hold the placed cells at about
# 71% on the mean.
ifeq ($(LEVEL),isernia_compact)
CORE_WIDTH           := 156.60
CORE_HEIGHT          := 125.28
CORE_UTILIZATION_MIN := 0.63
CORE_UTILIZATION_MAX := 0.65
BANK_CHANNEL         := 12.00
EAST_STRIP           := 18.90
endif
# Width of the buffer-only strip along the value macro's pin edge, where
# the speed grade's global routing is tightest (x 37 um, y 100 to 110 um)
# and the compact level's overflowed (x 35 um, y 83 um).
VALUE_PIN_STRIP  := 0
ifneq ($(filter $(LEVEL),isernia_1200 isernia_compact),)
VALUE_PIN_STRIP  := 2.16
endif
TAP_DISTANCE     := 25
RESERVED_PITCH   := 0.192
RESERVED_OFFSET  := 0.016

# pins
# Each level's signal pins stand where release 1.4 has them, in a table
# written by scripts/pin_table.py from its routed DEF.
SIDE_PIN_LAYER  := M4
SOUTH_PIN_LAYER := M5
PIN_TABLE       := flow/pins/$(LEVEL).txt

# scan, with the synchronizers' first stages named by register
SCAN_CHAINS        := 8
SCAN_RING_CHAIN    := 7
SCAN_FIRST_STAGES  := meta reset_meta
SCAN_BAND          := 10.8
SCAN_ENABLE_FANOUT := 64

# power grid
# Every pitch is a whole number of tracks: 112 on M5 (90 over the macros),
# 84 on M6, and on M7 14 reserved pitches, so that the M7 pair keeps to the
# same two free tracks.
PDN_M5_WIDTH       := 0.12
PDN_M5_PITCH       := 5.376
PDN_MACRO_M5_PITCH := 4.32
PDN_M6_WIDTH       := 0.288
PDN_M6_PITCH       := 5.376
PDN_M7_PITCH       := 2.688
PDN_CUT_PITCH      := 0.08
PDN_TRACK_SHARE    := 0.25
MACRO_POWER        := fakeram7_256x256 0.010 fakeram_256x64 0.004 fakeram7_256x32 0.004 fakeram7_128x64 0.004
# the speed grade's macro powers scale with its clock
ifeq ($(LEVEL),isernia_1200)
MACRO_POWER        := fakeram7_256x256 0.0114 fakeram_256x64 0.0046 fakeram7_256x32 0.0046 fakeram7_128x64 0.0046
endif
POWER_ACTIVITY     := 0.2

# placement
PLACE_DENSITY     := 0.62
# units placed in a region of their own, as name and core box in um
UNIT_REGIONS      :=
# crowded boxes of the core, each in um from the core's corner with the
# sites of padding that its cells get: the window band between the bank
# rows, whose density stood above the mean and where global routing
# overflowed, at both full-size levels
PAD_BOX           := 100.44 47.52 156.60 100.56 1
# isernia's window cells spread up to about 3 um west of that box, where its
# global routing overflowed at x 99 um, so its box begins 7.56 um further west
ifeq ($(LEVEL),isernia)
PAD_BOX           := 92.88 47.52 156.60 100.56 1
endif
ifeq ($(LEVEL),isernia_compact)
PLACE_DENSITY     := 0.76
UNIT_REGIONS      := u_load.u_hasher 35.64 10.80 83.16 47.52
# The band from west of the window logic to the core's east edge, where
# the compact level's global routing overflowed at x 77 and 153 um; it
# begins at 68.04 um, since window row registers still overflowed at its
# west edge at 75.60 um (x 78 um). Over the west bitmap stack and the mouth
# of the bitmap channel the window's bitmap tracking logic overflowed at x 88
# to 105 um, y 54 to 62 um, so cells there take two sites.
PAD_BOX           := 68.04 47.52 156.60 83.28 1 84.24 47.52 115.56 60.48 2
endif

# Spare cells for later metal changes are placed with the logic, before
# legalization: about 1% of the function's cells, in clusters of ten and a
# tie cell, on an even grid of 12 by 9 sites, less those on macros, channels
# and the core's edge, and five more around each focus.
SPARES_IN_PLACE     := 1
SPARE_COLUMNS       := 12
SPARE_ROWS          := 9
SPARE_FOCUS         := u_probe.u_in.* u_ring.*
SPARE_RING_RADIUS   := 9
SPARE_REACH_X       := 4.32
SPARE_REACH_Y       := 1.62
SPARE_EDGE_MARGIN   := 10
# The compact core keeps a larger share under macros, so its grid is finer
# for about the same number of clusters.
ifeq ($(LEVEL),isernia_compact)
SPARE_COLUMNS       := 13
SPARE_ROWS          := 10
SPARE_EDGE_MARGIN   := 6
endif

# port buffers held through repair
PORT_BUFFERS_HELD := 1
# Port buffers put at their pins and fixed there, so that no long wire lies
# between a port and its first cell: the timing model times such a wire from
# an ideal edge at the pin, and flat timing behind the driving cell of the
# constraints, and the two differ by up to 7 ps on an 89 um port net.
# The speed grade's pins are isernia's, which do not follow its own
# placement, so its port buffers are put at the pins too.
PORT_BUFFERS_AT_PINS := 0
ifeq ($(LEVEL),isernia_1200)
PORT_BUFFERS_AT_PINS := 1
endif
ifeq ($(LEVEL),isernia_compact)
PORT_BUFFERS_AT_PINS := 1
endif
