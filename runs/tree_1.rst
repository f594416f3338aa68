Tree trial tree-1
=================

Release 1.0's clock tree (layout-6) spreads the core clock's register arrivals over 119 ps at SS
against the specification's aim of about 60 ps (*HJE specification*, Clocks and clock gating).
This trial looked for the cause on layout-6's own databases and then ran the new tree scripts on
layout-4's placement, in a build folder of its own, through the tree stage and into global route.
It is a trial, not a run of ``make``.

Cause
-----

Each clock sink's arrival at SS (midway between early and late, as the port budgets take it) was
read with its chain of tree cells on three of layout-6's databases: the tree stage's (placement
estimate), the global route's (its own parasitics) and the final one (extracted):

.. code-block:: text

    database      sinks   earliest   latest   spread
    tree stage    16893    471.2     539.4     68.2
    global route  16893    484.4     580.2     95.8
    final         16893    448.0     548.2    100.2

    final less global route:  mean -35.1 ps, standard deviation 4.8 ps, -55.1 to -14.7 ps
    final less tree stage:    mean -16.9 ps, standard deviation 6.2 ps, -33.1 to +19.1 ps

(The views' report gives 567.0 ps as the latest, at a register whose active edge is the falling
one; these figures take the rising edge everywhere.) Three causes came out of the chains:

- The late end is bank 6's ungated ``slot_key`` registers. Their leaf buffers, with the copies
  that split wide leaves, hang on one net of ``clkbuf_0_g_bank[6].u_bank.gated_clk``, a BUFx24 at
  the top of its size ladder, and that net reached 173 ps at SS: 48 ps of its input to output
  delay is slew and wire. The slew repair only sized drivers up, so it stopped there.
- The trunk holds SLVT buffers from BUFx2 to BUFx6f that the clock wire repair
  (``repair_clock_nets``) put in, since nothing was excluded while it ran: ``wire22279`` is a
  BUFx4f_SL right after the port buffer, with 36.2 ps of output slew. Three flavours in one tree
  scale differently from SS to FF.
- The balance is set on the tree stage's estimate, which moves by up to 52 ps a sink against the
  routed result, while the global route's parasitics follow it within 40 ps with a standard
  deviation of 4.8 ps, so the spread at global route (95.8 ps) was already the routed one.

Fixes and what the trial showed
-------------------------------

The scripts of commit ``d10fbc9`` exclude every cell but the LVT clock buffers and gates while the
tree is built, size up or clone any driver over 55 ps at SS, pad, and do the same again at global
route on its parasitics (*HJE specification*, tree construction).

- The first start excluded only ``BUF*`` and ``INV*``: the wire repair then took the delay cell
  HB1xp67_SL, whose 238.9 ps of output slew pushed sinks to 1037 ps. Everything but the tree's own
  cells is now excluded.
- On the tree stage's estimate the scripts gave 451.2 to 518.6 ps after 101 padding buffers (28
  drivers sized up and 29 cloned before the padding, 1 and 3 after), against 483.4 to 541.3 ps on
  layout-6: the latest sink came 22.7 ps earlier. The setup and hold repair that followed were
  as layout-6's (hold at FF -49.1 ps before repair, 5.0 ps after).
- At global route the padding stopped at once with ``[ERROR EST-0104] inconsistent parasitics
  state``: the resizer's ``insert_buffer`` refuses an open incremental global route. The padding
  now edits the database as the clones do (commit ``b741186``).
- The second start of global route showed the slew repair not converging: a clone placed among
  the far half of its driver's loads got a long wire at its own input (297.8 ps at SS at
  ``clkbuf_0_g_bank[5].u_bank.gated_clk_clone_3_part_1/A``), which the next round cloned again.
  Clones now sit beside their driver, and the tree stage cuts long wires after every round
  (commit ``5fd1f86``).

Layout-7 was started on those scripts; the trial was stopped there. Not read in the trial: the
global route's balance and repair, its overflow, and anything after it.
