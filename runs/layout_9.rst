Layout run layout-9
===================

Layout-9 is layout-7 (the frozen RTL at commit ``3aa0280``, the second freeze's outline, release
1.1's clock tree) with the global route stage in three sessions (commit ``1598915``): a slew step
between the balance and the repair steps routes the balanced tree whole and runs the tree's slew
rounds on that route, so that the repair step's hold repair sees the tree they leave. It reached
the global route; its detailed route, finish, ECO and sign-off have not run.

Run
---

Synthesis to the tree stage are layout-8's, whose stage keys equal commit ``1598915``'s, and
so is the balance step's database: that step's commands and settings are unchanged. The slew
and repair steps ran from that database with the stage's commands (8 threads). The
slew step took 20 min 43 s and the repair step 84 min 5 s. The stage's timing file:

.. code-block:: text

    global route         setup slow   -80.9 ps  tns    -2986.3 ps  hold fast  -17.3 ps  tns   -854.3 ps  cells 80924
    clock tree: 16 drivers sized up and 19 cloned, 43 padding buffers, then 2 and 1
    clk_core sinks from 523.0 to 599.4 ps at the slow corner on a whole global route
    after tree balance   setup slow  -121.0 ps  tns    -2131.2 ps  hold fast  -30.4 ps  tns  -1684.8 ps  cells 80987
    clock tree slew on the whole route: 7 drivers sized up and 10 cloned
    after tree slew      setup slow  -121.0 ps  tns    -2120.3 ps  hold fast  -30.4 ps  tns  -1343.2 ps  cells 80997
    after tree slew, whole setup slow  -115.9 ps  tns    -7268.2 ps  hold fast  -29.2 ps  tns  -1347.6 ps  cells 80997
    after repair         setup slow    -0.5 ps  tns       -0.5 ps  hold fast    9.5 ps  tns      0.0 ps  cells 85177
    after repair 2       setup slow    19.8 ps  tns        0.0 ps  hold fast   15.0 ps  tns      0.0 ps  cells 85249
    clock pins over 55 ps at the slow corner: 1, worst 64.3 ps

The slew step's rounds found 24 tree inputs over 55 ps at SS on the whole route (worst 84.4 ps
at ``clkbuf_2_0__f_g_bank[1].u_bank.gated_clk_clone_3/A``), then 15 (worst 74.9 ps), then none
on their incremental routes. The repair step's hold repair then ran on that tree and left hold
at +15.0 ps at FF (layout-8, whose rounds ran after the repair: -1.4 ps). The global route has
no overflow (24.35% of the routing resource used). The stage's clock report, on the repair
step's whole route:

.. code-block:: text

    SS clock pins of clk_core: 16873 registers, 20 macros, from 526.0 to 598.2 ps (72.2 ps), 505 more than 60 ps before the latest
    SS port registers of clk_core: 1320, mean 563.8 ps, worst 30.7 ps off at u_west_port.entry_data[450]$_DFF_P_/CLK (533.1 ps), 4 over 30 ps
    SS tree slew of clk_core: 22746 pins, worst 64.3 ps at g_bank[0].u_bank.u_clock_gate.u_icg_clone_3/CLK, 5 over the clock-path limit of 60.0 ps
    FF tree slew of clk_core: 22746 pins, worst 61.1 ps at g_bank[0].u_bank.u_clock_gate.u_icg_clone_3/CLK, 2 over the clock-path limit of 60.0 ps

Layout-7's whole route read 14 tree pins over 60 ps at SS at this point (worst 82.5 ps at a tree
input), and 76.4 ps of spread. The repair step's whole route and its legalization read 5 tree
pins over the limit again, where the slew step's incremental routes read none: the same kind of
gap between incremental and whole routes that the slew step was added for, now smaller. Nothing
after the repair step edits the tree, so these 5 pins go on to the detailed route as they are.

The global route's congestion picture, drawn by ``flow/congestion_image.py`` in the stage, is
``runs/layout_9_congestion.png``.

Open
----

- Detailed route, finish, ECO, views and sign-off of layout-9 have not run; the routed tree slew,
  hold after the ECO and the sign-off items ``hje:electrical:slew/MODE/CORNER`` are not known.
- The 5 tree pins over 60 ps at SS on the repair step's whole route.
