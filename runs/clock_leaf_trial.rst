Clock leaf trial (leaf-1)
=========================

Layout-3's sign-off failed the clock-pin slew at TT (86.6 ps against 60 ps on 29 pins) because the
global router gives leaf clock nets the signal layers and the tree had left some leaf buffers up
to 55 um from their registers (*Layout run layout-3*). Trial leaf-1 reruns layout-3's tree and
global route from its placement with three changes (branch ``h-leaf``, merged into main), and
is judged at global route:

- every leaf buffer whose registers' median lies more than ``CTS_LEAF_OFFSET`` (8 um) away moves
  there, before the long-wire repair, so that the long wire lies on the net above it, which keeps
  the clock layers;
- ``CTS_WIRE_LENGTH`` 100 to 60 um, for the clock nets that feed the macros' clock gates (bank 4's
  ran 130 um behind one wire buffer);
- the global route stage reports the clock pins over ``CTS_SLOW_SLEW_PS`` (55 ps) at SS on its own
  parasitics, the first stage to see the leaf wires on their layers.

The run used 8 threads at low priority beside layout-3's sign-off.

.. code-block:: text

                                   layout-3            leaf-1
    leaf buffers moved             -                   81 (farthest 55.6 um off)
    padding buffers                17                  74
    clk_core sinks at SS           379.6 to 437.4 ps   460.0 to 517.5 ps
    tree inputs over 55 ps at SS   135                 36
    hold buffers at the tree       1,419               1,623 (+27 in the shift pass)
    shift hold after its pass      +63.0 SS, +11.9 FF  +50.0 SS, +12.2 FF
    global route, before repair    -70.9 ps, hold -17.3 ps   -32.6 ps, hold -12.1 ps
    global route, after repair     +11.3 ps, hold +3.4 ps    +20.2 ps, hold +9.9 ps
    cells after global route       81,190              81,469
    overflow                       none                none
    clock pins over 55 ps at SS    111, worst 122.9 ps 26, worst 96.8 ps
      on global route parasitics

Both figures of the last row come from ``scripts/clock_pins_grt.tcl`` (``make run
SCRIPT=scripts/clock_pins_grt.tcl``) on each run's global route database: it reruns
``global_route`` and ``estimate_parasitics -global_routing`` and lists every ``CLK`` and macro
``clk`` pin over 55 ps; leaf-1's stage report itself read 28 pins, worst 100.8 ps. Its worst pins are the bank 6 ``slot_key`` registers that failed sign-off at TT, so the
new report predicts that miss.

What is left: 3 register clock pins in bank 5's return skid (96.8 and 80.2 ps), whose leaf nets
(``clknet_2_2__leaf`` and ``clknet_2_3__leaf`` of ``gated_clk_clone_3``) spread their registers
over about 55 um, so that moving the buffer cannot shorten them; and 22 macro clock pins at 55.2 to
58.6 ps at SS, which stay under 60 ps at TT on layout-3's sign-off. The next layout needs the wide
leaves split (a smaller gate clone span, ``CTS_GATE_SPAN``, or the tree's cluster diameter applied
to the clones' trees) and a repair of the pins this report lists, before detailed route.

The insertion delay rose by about 80 ps: the moved leaf buffers lengthen the nets above them,
``repair_clock_nets`` at 60 um buffers more of them, and padding matches the rest. Port budgets and
the port registers' window were not judged on this trial; they need the tree report of the next
full run.
