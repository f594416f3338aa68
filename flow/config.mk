# Flow settings by stage. The Makefile exports every variable here to the stage scripts.

# Design and kit
DESIGN_TOP = hje
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
FLOW_THREADS = 8

# Slow corner views; the first Vt listed gives the flops. SLVT is kept out of synthesis and left to
# timing repair for the critical paths, under the specification's 25% share.
LIB_CORNER = SS
LIB_VT = LVT RVT SLVT
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
MACROS = fakeram_256x128 fakeram_256x64 fakeram7_256x32

# Synthesis
SYNTH_CLOCK_PS = 941
SYNTH_DONT_USE = $(PLACE_DONT_USE) *_ASAP7_75t_SL
SYNTH_DRIVER = BUFx4_ASAP7_75t_R
SYNTH_LOAD_FF = 3.898
SYNTH_TIEHI = TIEHIx1_ASAP7_75t_R H
SYNTH_TIELO = TIELOx1_ASAP7_75t_R L
SYNTH_BUFFER = BUFx2_ASAP7_75t_R A Y

# Floorplan. The outline is frozen at the second RTL freeze: the core that 48% utilization at an
# aspect of 1.5 gave the frozen netlist (305.424 x 203.580 um, die 307.584 x 205.740 um). Emptying
# FLOOR_CORE_AREA derives it again from the netlist, the utilization, the aspect and the cell
# growth (taps and placement buffers over the netlist with scan flops, from the trial placement).
FLOOR_UTILIZATION = 48
FLOOR_ASPECT = 1.5
FLOOR_CELL_GROWTH = 1.04
FLOOR_CORE_AREA = 1.08 1.08 306.504 204.66
FLOOR_MARGIN = 1.08
FLOOR_SITE = asap7sc7p5t
FLOOR_HALO = 5
FLOOR_WEST_FRACTION = 0.06
FLOOR_EAST_FRACTION = 0.07
FLOOR_TILE_GAP = 12
FLOOR_NODE_ORIENT = MY R180
FLOOR_HEAD_ORIENT = R0 MX
FLOOR_BUFFER_ORIENT = R0 MX
FLOOR_BUFFER_CHANNEL = 2.16
FLOOR_TAPCELL = TAPCELL_ASAP7_75t_R
FLOOR_TAP_DISTANCE = 25
# Ties: one for each tied pin, beside it. A tie lands past the macro's halo (5 um) and the row's
# endcap, with the tie and the pin adding under 0.5 um, so about 5.5 um from its pin. The bound
# leaves 2.5 um more (9 rows, or 46 sites) for the legalizer to move a tie aside.
FLOOR_TIE_FANOUT = 1
FLOOR_TIE_DISTANCE = 8
FLOOR_PIN_LAYER_HORIZONTAL = M4
FLOOR_PIN_LAYER_VERTICAL = M5
FLOOR_NORTH_PIN_PITCH = 0.24
ROUTING_LAYER_MIN = M2
ROUTING_LAYER_MAX = M7

# Power grid: the bump array's pitch for each supply and the pad's edge (um), and the
# specification's estimates of macro power (mW) for the early drop estimate
PDN_FEED_PITCH = 40
PDN_BUMP_PAD = 16
PDN_SUPPLY_V = 0.63
PDN_MACRO_MW = fakeram_256x128 6.0 fakeram_256x64 4.0 fakeram7_256x32 2.0

# Scan
SCAN_CHAINS = 16
SCAN_LOCKUP = DLLx1_ASAP7_75t_L
SCAN_BAND = 20

# Placement. At 0.45 in place of 0.60 (layout-5) the cells spread over the free core, but the
# detailed router's first pass took 21% more processor time than at 0.60 with the same global
# route settings (trial adj), over 14% more wire, though it left 10% fewer violations
PLACE_DENSITY = 0.60
PLACE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*
PLACE_REPAIR_TIMING = 1
# Setup margins by stage come from layout-1's losses: 63 ps from the tree's estimate to global
# route, repaired there, and 13 ps from global to detailed route. Slew and capacitance are
# repaired to this share (percent) under their limits.
PLACE_SETUP_MARGIN = 20
PLACE_SLEW_MARGIN = 10
