Layout run layout-2
===================

This is the closure run on the second frozen netlist (``PROBES_IN_FLIGHT`` = 2, clock-gated wide
registers, *RTL freeze*), from synthesis to the routed layout, with the scripts of
commit ``3fe1330``. It ran in a separate checkout of that commit with 8 threads a stage and 10 for
detailed routing. Each section gives what layout-1 showed, the cause found, the fix and the
figures after it.

Floorplan and grid
------------------

The outline is the one that 48% utilization at 1.5 to 1 gave the frozen netlist: core 305.424 x
203.580 um, die 307.584 x 205.740 um (63,282 um2, under the first frozen die's 67,740 um2), at
47.8% before placement buffers. The stacked partition buffer macros now sit 2.16 um apart:
abutted, the upper macro's ``rd_out[0]`` pin met the lower one's obstruction, where layout-1's
router left its two M4 spacing errors.

Layout-1 read 3.97% and 4.04% static drop, with 17.6 mV average drop over the die, so the top of
the grid carried most of it. M8 cannot be wider than 2.0 um (the LEF's maximum width, and the
deck's M8.W.5 and M9.W.5 rules), so the M8 and M9 straps are now 2.0 um wide at a 6 um pitch for
the pair, and M5 (0.216 um) and M6 (2.7 um pitch) were tightened where the drop map asked for it.
Each bump is modelled by points at the crossings of its supply's M8 and M9 straps under its
16 um pad, at a 40 um pitch for each supply: 40 VDD bumps with 273 points and 35 VSS bumps with
294. ``make drop`` on the placement of this run:

.. code-block:: text

    Net              : VDD
    Average IR drop  : 6.52e-04 V
    Worstcase IR drop: 6.75e-03 V
    Net              : VSS
    Average IR drop  : 9.21e-04 V
    Worstcase IR drop: 1.08e-02 V

That is 1.07% on VDD and 1.71% on VSS against 2%, above the 1.5% aim on VSS. The
estimate was compared once with sign-off on the same layout, layout-1's routed database with its old grid and
feed: it read 52.0 mV (VDD) and 56.2 mV (VSS) worst where sign-off read 25.0 and 25.4 mV. The gap
is all power. At the timer's default activity the cells and macros draw 286 mW, against the
154 mW of sign-off's workload, and the same grid model fed sign-off's instance powers read 24.3
and 24.6 mV, within 3% of sign-off. The estimate therefore errs on the safe side by about two.

The grid was taken from the study's first candidates on layout-1's placement, while its last
ones were still running. One of those (M5 at 0.216 um and M7 at 5.4 um, M6 left at 5.4 um) read
5.98 / 8.67 mV there, against 6.9 / 9.9 mV for M5 alone, with fewer M6 tracks taken (15.6%
against 31%). It is the better grid for a later run. pdngen gives 16 PDN-0195 warnings with the
wider M5 straps on the floorplan database, where it drops two-cut M4 to M5 vias on the top VSS bar
of partition buffer macro 1; the grid stays connected and ``check_power_grid`` passes.

Placement
---------

Placement repairs setup with a 20 ps margin and slew and capacitance with a 10% margin. It ends
at +19.1 ps setup in func at SS with ideal clocks and 75,600 cells (12,134 taps and 20 macros
besides). SLVT views are loaded for repair and kept out of synthesis.

The chains now run through the flops of one clock net within each 20 um band of their strip. On
the trial placement this cut the changes of clock net along the chains from 7,708 to 1,155, for
30% more chain wire.

Clock tree and hold
-------------------

On layout-1 hold repair at the tree took 1,791 endpoints and about 7,750 buffers. Grouped by
launch and capture unit before repair (fast corner, 15 ps margin), 1,053 of them were scan shift
paths from one flop's output to its neighbour's SI pin across two branches of the tree, 648 were
west stream inputs, and 72 were macro inputs. The causes were the skew between branches, which
the chain order met at every change of branch, and a 15 ps margin on top of the 8 ps hold
uncertainty. The fixes:

- chains ordered by clock net within each band (above);
- skew padding after the tree, from the top down, with BUFx12 buffers in front of the earliest
  branches (17 buffers; sinks at SS 292.5 to 416.3 ps before, 379.6 to 437.4 ps after);
- gate clones limited to 80 um of half-perimeter as well as 128 sinks, since one partition buffer
  gate spread its 96 registers over 123 x 40 um and gave them 99 ps of clock slew in a first try;
- the kit's delay cells (HB1xp67 to HB4xp67) allowed for hold, and a 5 ps hold margin at the tree
  with 10 ps at global route;
- a shift-mode hold pass at the scan ports (``flow/shift_hold.tcl``).

.. code-block:: text

    after tree           setup slow  -467.4 ps  tns   -24717.8 ps  hold slow  -52.4 ps  cells 78516
    after setup repair   setup slow    29.3 ps  tns        0.0 ps  hold slow  -52.4 ps  cells 78585
    before hold repair   setup slow    29.3 ps  tns        0.0 ps  hold fast  -54.6 ps  cells 78585
    after hold repair    setup slow    29.3 ps  tns        0.0 ps  hold fast    5.0 ps  cells 80004
    before shift repair  shift hold slow  -67.9 ps  tns   -422.1 ps  fast  -47.0 ps  tns   -398.0 ps
    after shift repair   shift hold slow   63.0 ps  tns      0.0 ps  fast   11.9 ps  tns      0.0 ps

Hold repair at the tree inserted 1,419 buffers for 1,924 endpoints, against about 7,750 on
layout-1, and the shift pass 25 more. Func setup and hold were the same before and after the shift
pass.

The tree's report gives the clock pins of clk_core from 371.5 to 472.3 ps at SS (mean 403.8 ps) and
234.6 to 287.6 ps at FF. The three latest are lockup latches of the scan chains (472.3, 455.5 and
442.9 ps), which only act in shift at 100 MHz; the flops span 371.5 to 436.1 ps, 64.6 ps against
the 60 ps aim. The port registers are at most 27.2 ps off their clock's mean at SS and 27.0 ps at
FF, inside the 30 ps window. 135 tree inputs read over 55 ps of slew at SS, the worst (93 ps) at
the inputs of leaf buffers of the ungated register tree.

Global route
------------

Global route finished with no overflow on any layer, with M2 derated to 0.40 and M3 to 0.30 (0.25
on layout-1) to ease detailed routing there:

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              984908        295549           30.01%             0 /  0 /  0
    M3             1335824        478371           35.81%             0 /  0 /  0
    M4             1217303        300672           24.70%             0 /  0 /  0
    M5             1231446        197420           16.03%             0 /  0 /  0
    M6              887672        195966           22.08%             0 /  0 /  0
    M7             1035706         16611            1.60%             0 /  0 /  0

    global route         setup slow   -56.3 ps  tns    -2358.1 ps  hold fast  -24.6 ps  cells 80029
    after repair         setup slow     7.3 ps  tns        0.0 ps  hold fast    9.2 ps  cells 81261

Setup fell by 86 ps from the tree's estimate to global route (63 ps on layout-1), and repair
brought it back to +7.3 ps, short of its 20 ps margin. The worst path is ``out_ready`` into the
output register's load enable, as planned. The tree took 9 and 9.5 minutes, global route with
repair 33 minutes.

Unannotated drivers
-------------------

Layout-1's finish stage SPEF left 1,293 drivers without parasitics. They were listed with
``report_parasitic_annotation -report_unannotated`` on layout-1's finished database: 825 are the
outputs of the tree builder's dummy load cells (``clkload*``), which drive nothing, 440 are macro
read data pins that the design does not use (the upper 40 bits of each node macro word and 15 of
each head macro word), and 28 are the register port inputs that sign-off's configuration allows
to be unread. None hides a net with wires, so nothing was changed for it.

Reset check before routing
--------------------------

The four-state reset simulation (``scripts/reset_xsim.py``) passes on a netlist written from
layout-2's global-route database: every control output, ``scan_out`` among them, is known after
reset, and the 16 pairs of its probe come out. On layout-1's final netlist ``scan_out`` was
unknown.

Detailed route, stopped
-----------------------

Detailed route ran alone on 10 threads. Its first pass took 78 minutes, against 44 on layout-1,
although the die and the netlist are smaller, and it left fewer violations:

.. code-block:: text

    layout-1  Completing 100% with 47772 violations.  elapsed time = 00:44:32, memory = 36291.92 (MB)
    layout-2  Completing 100% with 33796 violations.  elapsed time = 01:18:35, memory = 37895.95 (MB)

On layout-1 the whole route took 3 h 8 min, and the first pass was a quarter of it, so layout-2's
route would have taken about five and a half hours, more than a working session with its
sign-off. It was stopped after the first pass. The routing resources below M7 are the only thing
of note that changed: the M5 straps were wider (0.216 um, with wider M2 to M5 via stacks at
every rail crossing) and the M6 straps twice as dense. Which of the two costs more was
not measured. The next run, layout-3, keeps the first grid's M5 and M6 straps and doubles the M7 straps
instead, which signals hardly use (1.6% of the global route's M7 demand). On layout-1's placement
that grid read 7.95 / 11.0 mV by ``make drop``, which takes about twice sign-off's power, against
6.9 / 9.9 mV for layout-2's.
