# Back-end settings by stage. flow/backend.mk exports every variable here to the stage scripts.

# Clock tree, built and repaired at the slow corner with the fast one loaded for hold
CTS_BUFFERS = BUFx12_ASAP7_75t_L
CTS_ROOT_BUFFER = BUFx24_ASAP7_75t_L
CTS_CLUSTER_SIZE = 20
CTS_CLUSTER_DIAMETER = 30
CTS_BUFFER_DISTANCE = 60
CTS_WIRE_LENGTH = 60
CTS_LEAF_OFFSET = 8
# Half-perimeter over which a leaf's registers are split between copies of its buffer
CTS_LEAF_SPAN = 30
CTS_SLOW_SLEW_PS = 55
# Rounds of sizing up and cloning tree drivers over that slew
CTS_SLEW_ROUNDS = 6
CTS_UPSIZE = BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
CTS_WIRE_LAYER = M5
CTS_GATE_SINKS = 128
CTS_GATE_SPAN = 80
CTS_GATE_MASTER = ICGx1_ASAP7_75t_L
CTS_MACRO_CLOCK_PIN = clk
CTS_MACRO_GATES = ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
CTS_SETUP_MARGIN = 30
# Hold is repaired lightly here and finished at global route, whose parasitics are nearer the
# routed ones. The kit's delay cells serve hold repair only.
CTS_HOLD_MARGIN = 5
# The shift-mode pass at the scan ports runs once, at the tree, so it keeps a margin for routing:
# layout-3's scan-in path lost 18 ps from the tree to sign-off
CTS_SHIFT_HOLD_MARGIN = 30
CTS_HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
# Skew padding after the tree: window over the core clock's sinks, smallest pad worth a buffer,
# and the delay of one pad buffer at the slow corner
CTS_SKEW_WINDOW_PS = 40
CTS_PAD_MIN_PS = 18
CTS_PAD_DELAY_PS = 24
CTS_PAD_ROUNDS = 8
CTS_PAD_MAX_BUFFERS = 3
CTS_PAD_BUFFER = BUFx12_ASAP7_75t_L

# Global route
GRT_CLOCK_LAYERS = M4-M7
# Padding window of the clock tree's balance at global route: the tree stage's 40 ps window left
# 60.4 ps on layout-7's global route, where the aim after the detailed route is 60 ps
GRT_SKEW_WINDOW_PS = 30
# M2 and M3 held back further, since most of the detailed router's first-pass violations lie on
# them: on layout-4's tree this reached 30% of that pass 15% sooner, with 11% fewer violations
GRT_ADJUSTMENT = M2 0.60 M3 0.45 M4 0.25 M5 0.25 M6 0.25 M7 0.25
GRT_REPAIR = 1
# Rounds of repair and incremental reroute: layout-3 repaired hold to its 10 ps margin, and the
# reroute and legalization after it left +3.4 ps
GRT_REPAIR_ROUNDS = 2
GRT_SETUP_MARGIN = 20
# Slew repaired to this share (percent) under Liberty's limits at global route. On layout-3 the
# global route's parasitics read 264.8 ps at SS on a 40-load net where sign-off's extraction read
# 315.0 ps at SS and 340.8 ps at FF, over the 320 ps limit: 22% more at FF
GRT_SLEW_MARGIN = 30
# Hold margin at global route. Sign-off is to read 6 ps at FF and SS, and the routed clock
# arrivals move against the global route's by a standard deviation of 4.8 ps a sink (layout-6),
# so two sinks can part by about 10 ps
GRT_HOLD_MARGIN = 15

# Detailed route, with more threads than the other stages: it runs alone and is the longest
DRT_THREADS = 14
# The router runs under jemalloc (apt package libjemalloc2). Under glibc's allocator it kept the
# memory of finished tiles: on trial adj's global route it held 32.4 GB at 30% of its first pass
# and was stopped for want of memory at 44.4 GB in its second; under jemalloc it held 10.4 GB at
# 30%, at the same pace and with the same violations (*Layout run layout-5*)
DRT_ALLOCATOR = /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
DRT_END_ITERATION = 64

# Finish: plain fill of each threshold flavour, since decap cells added after routing can break
# spacing to wires
FINISH_FILL_CELLS = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

# ECO on the finished database
ECO_DRT_THREADS = 8
# Router sessions at most, each after one that stopped on pins without an access point
ECO_ROUTE_ATTEMPTS = 4
# 0: edits that keep every wire (threshold flavour swaps), with no reroute. 1: repair with new
# and resized cells, legalized and globally routed beside the timer, then a detailed route of the
# changed nets in a session of its own. Its first three passes still visit every tile and hold
# each tile's existing wires, so on layout-1 that router alone grew to 37 GB at 20% of its first
# pass with 6 threads, about as much as the detailed route stage needs with 10.
# On layout-6 the metal ECO (8 hold buffers, 18 nets) did not converge: its router's first pass
# visits every tile (about 100 min on 8 threads), two attempts stopped on scan enable pins
# without an access point (DRT-1231), and the second had 857 violations at 70% of its first
# pass. Layout-6's hold misses were mended without metal, by threshold swaps of clock buffers
# (*Layout run layout-6*); the tree now keeps one flavour, and the ECO swaps data cells only.
ECO_METAL = 0
ECO_SETUP_MARGIN = 5
# Sign-off is to read hold of at least 6 ps at FF and SS, as margin for flat timing at the chip
ECO_HOLD_MARGIN = 8
ECO_HOLD_BUFFER = BUFx2_ASAP7_75t_L
# Slew and capacitance repaired to this share (percent) under Liberty's limits, and clock pins
# taken under this slew (ps) at the typical corner, against the specification's 60
ECO_SLEW_MARGIN = 10
ECO_CLOCK_SLEW_PS = 58

# Hand-off views, one Liberty model for each corner
VIEWS_CORNERS = SS TT FF
