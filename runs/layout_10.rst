Layout run layout-10
====================

Layout-10 is main's flow at commit ``9cbf07e``: layout-7 (the frozen RTL at commit ``3aa0280``,
the second freeze's outline, release 1.1's clock tree) with the global route stage in three
sessions, whose slew step runs the tree's slew rounds on a whole route ahead of the hold repair
(commit ``1598915``, as layout-9), and whose repair step runs them once more after its last
repair round (commit ``9cbf07e``). It ran from an empty build folder on a 15-core host, the
stages with ``make`` (8 threads, 14 for the detailed route), and was signed off at commit
``966c63d``, whose flow files are ``9cbf07e``'s.

Global route
------------

Synthesis to the tree stage repeated layout-7 to the digit (the tree stage's report: 57.0 ps
spread, 26.9 ps port registers, 54.4 ps tree slew at SS); synthesis to the tree stage took 23 min.
The balance step took 14 min 0 s, the slew step 11 min 50 s and the repair step 61 min 58 s. The
stage's timing file:

.. code-block:: text

    global route         setup slow   -80.9 ps  tns    -2986.3 ps  hold fast  -17.3 ps  tns   -854.3 ps  cells 80924
    clock tree: 16 drivers sized up and 19 cloned, 43 padding buffers, then 2 and 1
    clk_core sinks from 523.0 to 599.4 ps at the slow corner on a whole global route
    after tree balance   setup slow  -121.0 ps  tns    -2131.2 ps  hold fast  -30.4 ps  tns  -1684.8 ps  cells 80987
    clock tree slew on the whole route: 7 drivers sized up and 10 cloned
    after tree slew      setup slow  -121.0 ps  tns    -2120.3 ps  hold fast  -30.4 ps  tns  -1343.2 ps  cells 80997
    clk_core sinks from 526.0 to 598.2 ps at the slow corner on a whole global route
    after tree slew, whole setup slow  -115.9 ps  tns    -7268.2 ps  hold fast  -29.2 ps  tns  -1347.6 ps  cells 80997
    after repair         setup slow    -0.5 ps  tns       -0.5 ps  hold fast    9.5 ps  tns      0.0 ps  cells 85177
    after repair 2       setup slow    19.8 ps  tns        0.0 ps  hold fast   15.0 ps  tns      0.0 ps  cells 85249
    clock tree slew after the repair: 2 drivers sized up and 5 cloned
    after tree slew 2    setup slow    19.8 ps  tns        0.0 ps  hold fast    7.7 ps  tns      0.0 ps  cells 85254
    clock pins over 55 ps at the slow corner: 0, worst 53.6 ps

Up to the second repair round these are layout-9's lines. The rounds after the repair found 10
tree inputs over 55 ps at SS (worst 64.3 ps at ``g_bank[0].u_bank.u_clock_gate.u_icg_clone_3/CLK``),
then 6 (worst 67.7 ps at ``clkbuf_0_g_bank[1].u_bank.gated_clk_part_3/A``, the input of a copy
that the first round made), then 5 (worst 57.8 ps), then none. Their 7 edits moved subtrees
earlier and took hold at FF from +15.0 to +7.7 ps (``g_bank[0].u_bank.u_return_skid.entry_pair[0][118]``
to ``entry_pair[0][101]``); no resizer runs after them in that session (EST-0104), so any hold
they cost past that is left to the ECO. The whole route before the repair has no overflow
(24.35% of the routing resource used). The stage's clock report, on the route the detailed
router receives:

.. code-block:: text

    SS clock pins of clk_core: 16873 registers, 20 macros, from 526.0 to 593.7 ps (67.7 ps), 54 more than 60 ps before the latest
    SS port registers of clk_core: 1320, mean 563.3 ps, worst 30.2 ps off at u_west_port.entry_data[450]$_DFF_P_/CLK (533.1 ps), 2 over 30 ps
    SS tree slew of clk_core: 22756 pins, worst 54.8 ps at clkbuf_4_0__f_u_partition_buffer.g_entry[3].entry_clk/A, 0 over the clock-path limit of 60.0 ps
    FF tree slew of clk_core: 22756 pins, worst 54.4 ps at clkbuf_2_3__f_g_bank[5].u_bank.gated_clk_clone_3/A, 0 over the clock-path limit of 60.0 ps
    tree cells of clk_core: 3449 (1035 of them dummy loads), LVT 3449

Layout-9's repair step left 5 tree pins over 60 ps at SS (worst 64.3 ps) and 72.2 ps of spread
at this point, layout-7's 14 (worst 82.5 ps) and 76.4 ps. The global route's congestion picture,
drawn by ``flow/congestion_image.py`` in the stage, is ``runs/layout_10_congestion.png``.

Detailed route to sign-off
--------------------------

``make route`` ran the detailed route from that global route (14 threads, jemalloc) in 1 h 32 min
35 s (the router's own 1 h 29 min 36 s, 19 h 43 min of processor time, peak 38.8 GB) and ended
with no violation. The router's counts after each pass (``Number of violations``): 37,811,
6,016, 4,503, 127, 2, 0. ``make finish eco views`` then took 17 min. The finish stage timed its
extraction at setup +15.1 ps at SS and hold +5.1 ps at FF; the ECO without metal found nothing
to repair for setup, hold, slew or clock pins over its 58 ps bound at TT and made no edit. The
views' clock report on the routed extraction:

.. code-block:: text

    SS clock pins of clk_core: 16873 registers, 20 macros, from 503.2 to 567.7 ps (64.5 ps), 259 more than 60 ps before the latest
    SS port registers of clk_core: 1320, mean 534.8 ps, worst 30.6 ps off at u_west_port.entry_data[450]$_DFF_P_/CLK (504.3 ps), 4 over 30 ps
    SS tree slew of clk_core: 22756 pins, worst 52.1 ps at clkbuf_3_6__f_g_bank[6].u_bank.u_request_fifo.g_entry[0].entry_clk/A, 0 over the clock-path limit of 60.0 ps
    TT tree slew of clk_core: 22756 pins, worst 50.3 ps at clkbuf_2_3__f_g_bank[5].u_bank.gated_clk_clone_3/A, 0 over the clock-path limit of 60.0 ps
    FF tree slew of clk_core: 22756 pins, worst 52.5 ps at clkbuf_2_3__f_g_bank[5].u_bank.gated_clk_clone_3/A, 0 over the clock-path limit of 60.0 ps

``make signoff SIGNOFF_FLAGS=--record`` then ran at commit ``966c63d`` (excerpt of its log, lock
compared):

.. code-block:: text

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hje: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: setup +15.1 ps at SS (``g_bank[5].u_bank.u_request_fifo.lane_position[15]`` to
``g_bank[5].u_bank.u_clock_gate.u_icg_clone_4/ENA``), hold +5.1 ps at FF in both modes
(``g_bank[1].u_bank.clear_index[0]`` to its head macro's ``addr_in[0]``), clock-pin slew at TT
34.3 ps, static IR drop 0.57% on VDD and 1.00% on VSS (estimates), 145.7 mW.
``runs/signoff.csv`` holds them. The electrical group's slew items
``hje:electrical:slew/{func,shift}/{SS,TT,FF}`` pass, their worst pins being data pins (271.5 ps
at SS, 251.3 ps at FF, against Liberty's 320 ps).

The own checks: ``clock_tree`` (``make own-clock-tree``, the check that failed on layout-7's tree
pins) reads in both modes at SS a spread of 64.5 ps (259 pins more than 60 ps early), port
registers worst 30.6 ps with 4 over 30 ps and tree slew worst 52.1 ps with no pin over the limit,
and fails there on the spread and the port registers; at TT and FF it is met (tree slew worst
50.3 and 52.5 ps). Scan shift, the four-state reset of the final netlist, the random start, the
SLVT share (0.4%), the bank spine note and ``scan_enable`` (17,142 SE pins, hold 83.9 / 47.2 /
28.7 ps at SS / TT / FF) pass. The floorplan rules pass (utilization 47.76% at the start). ``make
handoff`` built the views and their read-back passed in each of its six runs (tolerance 10 ps).
``make signoff`` exits with ``make signoff failed: own``, for ``clock_tree``.

The layout picture, drawn by ``flow/layout_image.tcl`` in the ECO stage, is
``runs/layout_10_routed.png``.

Open
----

- ``clock_tree`` at SS: the spread (64.5 ps against about 60 ps) and the port registers (4 over
  30 ps, worst 30.6 ps).
- Hold +5.1 ps at FF against the aim of 6 ps.
- Not run on layout-10: ``signoff run --release`` (main is not a release) and the metal ECO
  (nothing needed it).
