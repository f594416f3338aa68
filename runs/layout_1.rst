Layout run layout-1
===================

This is the first run of the whole back end from the committed placement (``place-3``, RTL commit
``fc6b6fd``) with the scripts of commit ``04b1bb3``: clock tree, global route, detailed route,
fill, GDS, views and ``make signoff``. It ran in ``build/flow`` with 8 threads a stage and 10 for
detailed routing.

Clock tree
----------

The tree starts at a BUFx24 beside each clock port on the north edge. Clock gates are cloned among
their registers (128 at most a clone), and every macro gets a clock gate of its own beside its
clock pin, sized so that its arrival lies near its bank's registers. The tree builder added 1,642
buffers for 18,578 sinks. The port registers stay well inside the 30 ps window at both corners:

.. code-block:: text

    clk_core slow: 18404 register clock pins, mean 379.7 ps, from 323.9 to 436.7 ps
      1320 port registers, worst 22.7 ps off the mean (out_data[261]$_DFF_P_/CLK at 357.0 ps)
    clk_core fast: 18404 register clock pins, mean 236.9 ps, from 202.0 to 273.4 ps
      1320 port registers, worst 18.8 ps off the mean (u_west_port.entry_data[556]$_DFF_P_/CLK at 255.6 ps)
    clk_reg slow: 60 register clock pins, mean 100.0 ps, from 97.3 to 104.7 ps
      55 port registers, worst 4.7 ps off the mean (u_reg_port.req$_DFF_P_/CLK at 104.7 ps)

Setup is repaired with the SS views alone and hold then with SS and FF loaded together, so that
no hold buffer breaks setup. Hold repair added about 7,750 buffers:

.. code-block:: text

    after tree           setup slow -1012.1 ps  tns   -73356.2 ps  hold slow  -83.5 ps
    after setup repair   setup slow     8.7 ps  tns        0.0 ps  hold slow  -83.5 ps
    before hold repair   setup slow     8.7 ps  tns        0.0 ps  hold fast  -67.3 ps
    after hold repair    setup slow     8.8 ps  tns        0.0 ps  hold fast   14.9 ps  cells 101406

The slew step left 112 tree inputs over 55 ps at SS. Most are leaf buffer inputs, which are not
clock pins of registers, but the clock inputs of the partition buffer macros' gates read 82 ps
and 73 ps. Their gate takes its clock from a leaf net of the tree that may lie 40 um away, and
``repair_clock_nets`` found no wire over 100 um to buffer there. A buffer of its own for each
macro gate's clock is the next fix.

Global route
------------

Global route finished with no overflow on any layer. The band between the bank rows carries the
spines and is the busiest part of the die, at 80 to 90% of the derated resources in a few tiles
near the partition buffer (``runs/layout_1_congestion.png``):

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1349809        396852           29.40%             0 /  0 /  0
    M3             1703220        530155           31.13%             0 /  0 /  0
    M4             1326587        280344           21.13%             0 /  0 /  0
    M5             1398280        137973            9.87%             0 /  0 /  0
    M6             1100606        206006           18.72%             0 /  0 /  0
    M7             1112830          7369            0.66%             0 /  0 /  0

    global route         setup slow   -54.4 ps  tns    -1678.7 ps  hold fast   -3.3 ps
    after repair         setup slow     3.6 ps  tns        0.0 ps  hold fast    9.9 ps  cells 101557

The spines were left to the router. Their layers (M6 over the macros, M4 away from them, as the
plan has them) were not forced and not measured in this run.

Detailed route
--------------

Detailed routing took 3 h 8 min on 10 threads and peaked at 40 GB. Most of the time went into
the first three passes, after which the violations fell quickly:

.. code-block:: text

    pass          0      1     2     3    4   5..
    violations  47772  8774  7085  278    6   2

The first pass left mostly end-of-line keep-out and shorts on M2 and spacing on M3, the layers
under the macros' pin rows and the standard cells' pins. Two metal spacing violations on M4 stay
in the routed layout, both beside the partition buffer macros:

.. code-block:: text

    violation type: Metal Spacing
      srcs: inst:u_partition_buffer.g_macro\[1\].u_sram.u_macro net:u_partition_buffer.g_macro\[0\].u_sram.rdata\[0\]
      bbox = (272.4480, 169.6800) - (272.4720, 169.7280) on Layer M4

The wire is 910,431 um long with 1,318,319 vias (M2 179,667 um, M3 318,957, M4 206,281, M5
81,256, M6 120,012, M7 4,255). A global route adjustment above 0.25 on M2 should shorten the
first passes in the next run.

Finish, ECO and views
---------------------

The finish stage filled every row, wrote the database, DEF and netlist ahead of extraction, and
streamed the GDS with the platform's layer map and the cells as instances (the fakeram macros
have no layout in the kit and stay empty). Timing on its own extraction:

.. code-block:: text

    setup slow     -9.4 ps  tns      -40.2 ps   hold fast     3.1 ps  tns      0.0 ps
    hold slow    24.8 ps   setup fast    177.9 ps

Placement repair buffers are 16,554 of the 101,557 logic cells; the layout holds 682,581 fill
cells and 12,316 taps besides. Max slew is over the 320 ps limit at 56 pins, the worst 368.5 ps
on the bank 0 request FIFO's scan and data nets.

The scripted ECO stage found one cell to change, which brought setup to +6.9 ps on the same
estimate, but its incremental detailed route was stopped at 20% of its first pass, 25 minutes
in, to leave the session time for the sign-off run. The database of the finish stage is
therefore the final one of this run. The views (abstract LEF, pin order, and a Liberty model and
SPEF for each of SS, TT and FF, each corner in a session of its own and the Liberty written
without the SDC's driving cells) were written from it with ``flow/views.tcl`` run by hand:

.. code-block:: text

    SS setup     -9.4 ps  tns  -40.2 ps   hold    24.8 ps
    TT setup    124.3 ps  tns    0.0 ps   hold    14.2 ps
    FF setup    176.9 ps  tns    0.0 ps   hold     3.1 ps
    TT clock slew at sinks: 18484 pins, worst 60.5 ps, 3 over 60 ps
    SS clk_core: 1320 port registers, worst 27.4 ps off the mean

Own checks
----------

These ran on the finish stage's database and netlist:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift through all 16 chains
     - pass: 18,462 flops, 1,218 shift cycles
   * - SLVT share
     - pass: 0%
   * - four-state reset simulation
     - **fail** on the netlist: ``scan_out`` is unknown after reset (RTL passes, and in the netlist
       every other control output is known). The chains end on data registers without a reset,
       so the check's inclusion of ``scan_out`` among the control outputs is in question; it
       stays in as a listed miss.
   * - bank spine note
     - pass after a fix: the first run found no match registers for bank 1, because after the
       tree they hang on a clone of the bank's clock gate. Request slack 20.5 to 99.2 ps and
       return slack 189.3 to 356.4 ps at SS, on sign-off's SS parasitics
   * - floorplan rules
     - pass on the placed database. On the final database utilization reads 79.0%, because fill
       counts there, so ``make signoff`` now runs the rules on the placement.

Sign-off
--------

``signoff run signoff/hje.toml -j 8`` ran on the finish stage's database and GDS (the files that
``signoff/hje.toml`` names), in about 55 minutes. It passed lock, size, design, structure, bench,
coverage, mutants, crossings, placement, grid, equiv, rtl, gatesim, lvs, drc, parasitics,
corners, macros, sdc, exceptions, constrained and power (antenna, frozen and rebuilt do not
apply). It failed these:

.. code-block:: text

    OPEN  slack        31 of 36 items passed
      setup/func/SS: -0.009364 ns, u_partition_buffer.tuple_lane[1] to tuple_select[5]; 10 of 38332 endpoints
      hold/shift/SS: -0.16859 ns, u_reg_port.req to u_reg_port.u_req_sync.first; 60 of 38346 endpoints
      output_hold/shift/FF: -0.009705 ns, reg_rdata[5] to scan_out[7]; 2 of 16 endpoints
    OPEN  electrical   7 of 13 items passed
      slew/func/SS: 56 pins over; worst place24625/A 0.3685 ns (at most 0.32)
    FAIL  clocks       14 of 16 items passed
      slew/func/TT: 60.488 ps (at most 60), g_bank[1].u_bank.u_request_fifo.entry_word[0][242]/CLK; 3 of 18464 pins
    FAIL  ir           0 of 2 items passed
      drop/VDD: 3.9665 % (at most 2), 25 mV at g_bank[5].u_bank.u_head.u_macro
      drop/VSS: 4.0394 % (at most 2), 25.4 mV at g_bank[4].u_bank.u_head.u_macro

Diagnosis and next fixes:

- Setup at SS: the ECO stage's repair (one cell, +6.9 ps on the flow's estimate) needs its
  reroute to finish; it takes about 40 minutes at this size.
- Hold in shift mode: these are the functional D inputs of the register port's synchronizers
  and other clk_reg to clk_core paths. ``func.sdc`` cuts them for hold as crossings, but
  ``shift.sdc`` times both clocks as related, so the flow, which repairs with ``func.sdc``, never
  saw them. While the chains shift, every flop takes its scan input, so these D-pin paths are not
  captured. The next run either gives ``shift.sdc`` a hold exception on them with that reason,
  or repairs them in the flow.
- Max slew: the ECO stage gets ``repair_design`` ahead of its timing repair.
- Clock-pin slew and the macro gates' clock inputs: a smaller leaf cluster in bank 1's request
  FIFO and a buffer for each macro gate's clock.
- Drop: the flow's estimate at placement (1.94%) counted the macros' power but not the grid
  between the M9 feed points and the macros' M5 pins as sign-off does. The head macros of the
  south row see the most. The macro grids and the M5 and M7 strap pitch there need more metal.

The routing check was still running when this record was written. Not run: ``make signoff`` as
one command, since the ECO stage did not finish; its own checks ran by hand on the same database
and netlist.
