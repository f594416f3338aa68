Layout run layout-10
====================

Layout-10 is main's flow at commit ``9cbf07e``: layout-7 (the frozen RTL at commit ``3aa0280``,
the second freeze's outline, release 1.1's clock tree) with the global route stage in three
sessions, whose slew step runs the tree's slew rounds on a whole route ahead of the hold repair
(commit ``1598915``, as layout-9), and whose repair step runs them once more after its last
repair round (commit ``9cbf07e``). It ran from an empty build folder on a 15-core host, the
stages with ``make`` (8 threads, 14 for the detailed route).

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

Open
----

- Detailed route, finish, ECO, views and sign-off of layout-10.
