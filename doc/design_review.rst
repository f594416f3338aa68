HJE design review
=================

The plan was reviewed twice before the RTL, by readers who had only the requirements and the
plan and worked concrete cases through it. Each row gives the failing case, its severity, the fix
now in the specification, and the bench run, model test or flow run that covers it. Bench runs are
named by their ``+test`` plusarg in ``design.json``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - An overflowed partition is partitioned again with another CRC initial value. CRC-32C is
       affine in it, so every key's hash moves by the same constant and the partition's 3,135
       tuples stay together with the same bank loads.
     - high
     - No seed. PARTITION_FIELD picks h[5:0], h[22:17] or h[28:23], and a second pass uses the
       next field.
     - model test ``test_seed_cannot_split_but_field_one_does``; bench ``partition`` (second
       pass on field 1)
   * - 2
     - A ten-match chain probed under ``out_ready`` low. Dropping ce_in makes the macro's read
       data X, so the next pointer is lost, and no skid can hold 256 pairs.
     - high
     - The walk pauses on return-skid space, counting reads in flight, and re-reads the same word
       with ce_in high. Head words are registered into the slot.
     - bench ``stalls`` (10-node duplicate chain, ``out_ready`` low from the first line)
   * - 3
     - ``out_ready`` high at t and low at t+1 with only a registered copy: the output register
       repeats or overwrites a line.
     - medium
     - ``out_ready`` is the output register's load enable in its own cycle, and a one-line skid
       takes the line in flight.
     - bench ``stalls``; placed timing of the ``out_ready`` path in func at SS
   * - 4
     - The sustained run draws keys over 32 bits, so 63 of 64 are misrouted and the table holds
       about 32 tuples.
     - low
     - Build and probe keys have field 0 equal to BASE_PARTITION, 256 per bank.
     - bench ``workload`` checks MISROUTED = 0 and one pair per probe
   * - 5
     - From an all-ones start, reset with no traffic leaves the counters' and partition buffer's
       gates closed, so their synchronous reset is never sampled.
     - high
     - The synchronized reset is ORed into every clock gate's enable, and the minimum reset
       length covers one gated edge.
     - gate-level runs from all ones (signoff gatesim); bench ``reset_core`` reads every counter
   * - 6
     - MODE = build then MODE = probe at once: probe starts during the head clear and walks stale
       nodes.
     - medium
     - The clear is part of the switch, with table_valid low during it, and a MODE write waits
       for the switch to end.
     - bench ``mode_change`` (MODE = probe during the clear over a stale table, no pairs)
   * - 7
     - The first probe into an idle bank reaches its FIFO while the bank's gate is closed, and a
       credit pulse behind a closed gate is never returned.
     - medium
     - Per-bank wake registered from the hash register at E2; FIFO write side and credit flops
       on the free clock; the compactor's gate opens on any return valid.
     - bench ``workload`` (first probe to each idle bank); placed timing of the wake path
   * - 8
     - A mode change with a bank's credits at zero, followed by BASE_PARTITION = 6: waiting
       probes are compared with the new value and dropped.
     - medium
     - BASE_PARTITION and PARTITION_FIELD are shadowed and take effect in the switch, with the
       pipeline empty.
     - bench ``mode_change``
   * - 9
     - Both resets together from a random start: the ``clk_reg`` request flop may hold a power-up
       1, and the core could carry out a write built from random holding registers.
     - open in the plan
     - The specification derives the minimum lengths for this case: 32 ``clk_core`` cycles and 8
       ``clk_reg`` cycles, measured from the later falling edge.
     - bench ``reset_both``; signoff gatesim from random starts
   * - 10
     - Macro clock pins hung on the register tree after the tree is built push a leaf's slew from
       33 to 88 ps and shift its registers by 41 ps.
     - medium
     - Macro clock pins are sinks of the tree from the start, each on a leaf driver of its own;
       hold buffers at the macro inputs are in the cell budget.
     - clock tree stage; signoff clocks and slack
   * - 11
     - Cell area is 8,000 um2, not 6,500, so the planned outline gives 51% utilization.
     - medium
     - The outline is computed from the synthesized area at 48%, and the floorplan scripts take
       it as a variable.
     - floorplan check (``make check-floorplan``)
   * - 12
     - The cell count is set at synthesis, though the requirement counts it as placed, and the
       FIFO depth moves more cells than the slots.
     - low
     - FIFO depth fixed at 8 by the cycle model; ``PROBES_IN_FLIGHT`` set from the placed count.
     - trial synthesis and placement records in runs/
   * - 13
     - M8 and M9 have no resistance in the platform, and pdngen's vias above M6 break spacing, so
       the drop is first seen at sign-off.
     - low
     - set_layer_rc for M8 and M9, cut pitch on every connect above M6, drop analysis at the
       grid stage.
     - power grid stage; signoff ir and drc
   * - 14
     - The spines were planned on M5 to M7, but M5 and M7 are vertical and the macros block M1 to
       M4.
     - low
     - Spines on M6 over the macros and M4 elsewhere.
     - global route congestion map; floorplan check of routing layers

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 15
     - MODE = partition written again with a new PARTITION_FIELD while partition mode is active:
       partial lines are never flushed, so a spill line mixes tuples of two partitionings.
     - high
     - Every MODE write leaves and re-enters the mode. Partition flushes before the new field
       applies, and build clears the table.
     - bench ``partition`` (same-mode write with partial lines); bench ``mode_change``
       (same-mode build); model tests of same-mode writes
   * - 16
     - FLUSH written while accepted beats still wait in the west skid, hash and dispatch
       registers: the flush passes a partition before a waiting tuple reaches it.
     - high
     - FLUSH stops intake, drains every tuple already taken, sends every partial line and keeps
       busy high until the last line has been taken.
     - bench ``partition`` (FLUSH with the input pipeline backed up)
   * - 17
     - A ``clk_core`` reset while ``clk_reg`` is capturing read data clears the data under the
       capture, and ``reg_ack`` reports a mixture as valid.
     - medium
     - The core's read data register has no reset and loads only when it serves an access, so it
       stays stable through a core reset.
     - bench ``reset_core`` (core reset at each phase of a read); signoff crossings (read data
       qualified by the acknowledge)

Review of the changes after the first layout
--------------------------------------------

The changes that followed layout-1 (two probe slots, clock gates on wide registers, the second
freeze and outline, the new grid, the tree and hold, ``scan_out`` after reset) were reviewed the
same way, by a reader who had the requirements, the amended plan and the design as built.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 18
     - The flow's func constraints false-path every scan port, so hold repair never sees
       ``scan_in[8]`` to bank 6's first SI pin (-47.4 ps at SS on layout-1) or the
       ``reg_rdata[5]`` flop to ``scan_out[7]`` (-9.7 ps at FF). Repairing under the shift
       constraints instead would leave every gated register untimed, since the timer passes no
       edge through a clock gate whose SE is held at 1.
     - high
     - A hold pass of the flow's own after the tree's hold repair, with the shift clocks,
       ``scan_en`` free, the scan ports' budgets, and hold kept on SI pins, lockup latches and
       ``scan_out`` across the clocks.
     - signoff timing, shift mode at SS, TT and FF on layout-6 after its ECO: every path met
       (hold at FF +1.4 ps inside bank 6, ``scan_out`` +24.6 ps), after layout-3's -6.2 ps at 3
       scan inputs; func slack the same before and after the pass in the clock tree report of
       layout-2
   * - 19
     - M8 straps are at most 2.0 um wide (the LEF's maximum width and the deck's M8.W.5 and
       M9.W.5), so widening the 1.6 um straps cuts their resistance by 20% at most and leaves
       the 17.6 mV average drop at about 14 mV, over the 12.6 mV limit before any local drop.
       A single feed point per bump adds spreading drop that no strap width removes.
     - high
     - More M8 and M9 straps at a finer pitch, none wider than 2.0 um, and each bump modelled by
       points over its pad on the straps beneath it. The drop estimate is compared once with
       sign-off's figure on the same layout.
     - ``make drop`` on layout-2's and layout-3's placements; signoff ir (0.49% VDD, 0.99% VSS) and
       drc (pass) on layout-6, and on layout-3 (0.53%, 0.95%)
   * - 20
     - A ``scan_en`` gate on ``scan_out`` written in the RTL is folded away: the RTL ties
       ``scan_out`` to 0 and stitching connects each port straight to its chain's last flop, so
       the final netlist still shows an unknown ``scan_out`` after reset.
     - medium
     - The stitching stage puts an AND with ``scan_en`` on every ``scan_out``.
     - four-state reset simulation of layout-6's final netlist (own check ``reset_xsim``, pass),
       as on layout-3
   * - 21
     - The choice of gated register groups was to follow placement, after the freeze fixes the
       outline. Removing a group whose enable misses (bank 3's request slack was 26.4 ps on
       layout-1) would change the RTL after the freeze and add about 1,000 cells to a netlist
       that the outline no longer fits.
     - low
     - The gated groups are chosen on a trial placement of the new netlist before the freeze,
       and the FIFO entry enables start at dispatch registers.
     - trial placement record (*RTL freeze*); request slack per bank in the floorplan
       note of layout-6 (29.6 ps or more at SS)

Review of the tree plan for release 1.1
---------------------------------------

The tree plan of release 1.1 (*HJE specification*, Clocks and clock gating, tree construction)
was reviewed before its run by a reader who had only the requirements and the specification.
Rows 22 to 34 are its findings, in its order of weight. Wording points (names of the buffers, the
corner of the 60 ps limit, "spread") went straight into the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 22
     - An ICGx1 clone serving 128 registers over 80 um drives about seven leaf buffers and 100 um
       of wire, some 30 fF, far over 55 ps at SS, and the plan sized only buffers.
     - high
     - Gates take the next size up to ICGx5 and are cloned at the largest, as buffers are
       (step 3).
     - own check ``clock_tree`` (every gate's CLK and GCLK slew at SS, TT and FF in both modes)
       on layout-7; tree stage report of trial tree-1
   * - 23
     - Balancing to a window of the latest sink leaves port registers up to 40 ps or more from
       their clock's mean, over the 30 ps of the specification.
     - high
     - Measured, not yet steered: the port registers are read against the mean at every corner
       and mode, and a miss stays listed.
     - own check ``clock_tree`` on layout-7
   * - 24
     - Insertion delay is not bounded, and 5% OCV on the uncommon part of a 500 ps tree adds up
       to about 50 ps of skew between branches that part near the root.
     - medium
     - The padding adds delay only where a branch is early; insertion delay and the port
       budgets' slack are reported at each stage.
     - sign-off timing of layout-7 (setup and hold at SS and FF, port budgets)
   * - 25
     - A clock gate's enable must settle before the clock at the gate, which is earlier than its
       registers by every level below it, padding included; the far banks' request spine had
       under 40 ps of slack.
     - high
     - Gating checks are on in every stage's timing (``sta::set_gated_clk_checks_enabled``), so
       repair and sign-off see them.
     - sign-off timing of layout-7; the floorplan note's request slack per bank
   * - 26
     - With a standard deviation of 4.8 ps a sink between global and detailed route, two sinks
       among 17,000 can part by about 40 ps, so a 40 ps window can end near 80 ps.
     - high
     - Kept as an aim. The padding at global route works to a 30 ps window (40 ps left 60.4 ps
       on layout-7's first global route), and the routed spread is measured against it.
     - own check ``clock_tree`` on layout-7 against the global route's tree report
   * - 27
     - A 15 ps hold margin at global route may not leave 6 ps after the detailed route, since
       no hold repair follows it except flavour swaps.
     - medium
     - The margin was raised from 10 to 15 ps; the ECO swaps data cells to a higher flavour
       with an 8 ps margin.
     - sign-off hold of layout-7 at SS and FF in both modes
   * - 28
     - Shift paths from Q to SI between neighbouring leaves have almost no delay, and the plan
       repaired shift-mode hold only at ports, latches and between the clocks.
     - high
     - The tree and global route stages time with ``scan_en`` free, so shift paths within a
       clock are repaired too (now said in the specification).
     - sign-off hold in mode ``shift`` of layout-7
   * - 29
     - Some nets cannot be cured by cloning: long single-load wires and the clock ports.
     - medium
     - Long tree wires are cut every 60 um by the wire repair; each clock port has a BUFx24
       beside it.
     - own check ``clock_tree`` (slew at every tree pin) on layout-7
   * - 30
     - Buffers added by the padding at global route were not checked for slew.
     - medium
     - Step 3 runs again after the padding at global route, and the padding uses BUFx12 of the
       tree's flavour.
     - global route report of trial tree-1 and layout-7
   * - 31
     - Hold cells placed at the tree stage on its estimates stay when the global route moves the
       skew, costing area and setup.
     - low
     - Accepted; the hold cells are counted in the tree report at each stage.
     - tree and global route reports of layout-7
   * - 32
     - Macro clock pins (25 fF) are balanced with their bank only in words, and a gate driving the
       pin alone can be over 60 ps.
     - medium
     - Each macro's gate is sized to the bank's register mean among the sizes that keep its pin
       under 55 ps at SS; the macro pins are in the spread and the slew check.
     - own check ``clock_tree`` on layout-7
   * - 33
     - Balance at SS alone: wire-heavy and cell-heavy branches scale differently, so the window
       at FF differs.
     - medium
     - One flavour in the tree; the spread is reported at TT and FF as well.
     - own check ``clock_tree`` on layout-7
   * - 34
     - The ECO by clock skew of release 1.0 changes tree cells' flavours after routing.
     - high
     - That step is gone from the ECO, and its slew repair leaves tree cells alone.
     - flavour count of the own check ``clock_tree`` on layout-7
   * - 35
     - The shift constraints held ``scan_en`` or the scan flops' SE pins at 1, so no mode timed
       ``scan_en`` to the 16,930 flop SE pins, and its hold to the clock gates' SE pins was cut;
       the flow's shift hold pass gives ``scan_en`` no budget either.
     - high
     - The shift constraints give ``scan_en`` the scan ports' budget with its hold check and hold
       no SE pin; the own check ``scan_enable`` fails where an SE pin is untimed or short; on the
       release 1.0 maintenance line the ECO times ``scan_en``'s hold. With ``scan_en`` free,
       sign-off's crossings check reads the stream and register inputs, which shift mode cuts, as
       crossings into scan flops' D inputs; they are listed in a shift-mode entry of scheme
       ``other``. Main's global route and ECO time ``scan_en``'s hold from its budget's minimum;
       main's tree stage gives it no budget in its shift hold pass.
     - own check ``scan_enable`` on layout-6's rebuilt tree stage (*Shift-mode constraints and
       models*); release 1.0.1's sign-off, SIGNOFF PASS with every SE pin timed and hold +0.7 ps
       at FF, and its own check (*Release run release-1.0.1*); on main, layout-7's sign-off at
       ``460a379`` and its own check ``scan_enable`` (hold 27.0 ps at FF, *Layout run layout-7*)
