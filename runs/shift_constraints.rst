Shift-mode constraints and models
=================================

This record holds the forms that the shift constraints have taken, the own check on ``scan_en``'s
paths to the SE pins with what it read, and the one read-back of the shift-mode models, which was
made under an earlier form.

Forms of the shift constraints
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - commit
     - ``scan_en`` and the SE pins in shift mode
   * - ``8584cb6`` (release 1.0)
     - ``scan_en`` held at 1 at the port. With SE at 1 the kit's clock gate model keeps only its
       falling CLK to GCLK arc, so the timer clocked 3,446 of 16,873 ``clk_core`` registers and
       no macro, and no SE pin was timed.
   * - ``9f656eb``
     - the SE pins of the scan flops held at 1 and the gates' SE pins left free; ``scan_en``
       timed for setup to the gates' SE pins only, hold cut.
   * - ``a0b42fd``
     - as ``9f656eb``, with ``scan_en`` bounded like a reset (input delay 0, ``set_max_delay
       10000 -ignore_clock_latency``, hold cut), after sign-off's early run failed its
       ``port_hold`` item on the form before.
   * - this record's commit
     - no case analysis on ``scan_en`` or any SE pin; ``scan_en`` has the scan ports' budget,
       2.0 / 0 ns against the mean ``clk_core`` arrival, and keeps its hold check, so the SE pins
       of 16,930 scan flops and 202 clock gates are timed from it, setup and hold.

Own check scan_enable
---------------------

``make own-scan-enable`` (``scripts/scan_enable_check.tcl``, one OpenROAD session a corner, part of
the own checks) reads a layout under ``constraints/shift.sdc``, finds every SE pin, and asks for
the worst setup and hold path from ``scan_en`` to each. It fails where an SE pin has no such path
(held by case analysis, cut, or not reached) or a negative slack. Both runs below read the same
database: layout-6's tree stage (``6_1_cts.odb``), rebuilt on 2026-12-28 from commit ``8584cb6``
with the stage keys of release 1.0, with wires estimated from placement (``SCAN_ENABLE_SPEF=
placement``, SS and FF only, since the tree stage has no typical views).

.. code-block:: text

    constraints  corner  SE pins  setup: timed, worst     hold: timed, worst          verdict
    a0b42fd      SS      17,132   202, +7242.7 ps         0                           MISSED
    a0b42fd      FF      17,132   202, +8354.9 ps         0                           MISSED
    this commit  SS      17,132   17,132, +4630.4 ps      17,132, +0.4 ps             MET
    this commit  FF      17,132   17,132, +6034.0 ps      17,132, -3.0 ps (3 pins)    MISSED

Under the earlier form the check fails as it should: 16,930 flop SE pins have no setup path and
no SE pin has a hold path. Under the present form every SE pin is timed, and hold is short at FF
at three registers of the west port (worst ``u_west_port.entry_data[522]``). Their SE pins are
three cells from the port (the input buffer, one ``BUFx16f`` and the wire), 60.2 ps after the
mean clock arrival that the budget counts from, while their clock arrives 51.8 ps after it. The
flow's hold repair times the scan ports and ``scan_en`` with no budget on ``scan_en``, so it never
saw these paths. Whether the routed layout meets them is for sign-off on the routed database.

Read-back under the constraints of commit ``9f656eb``
-----------------------------------------------------

These models were made while the SE pins of the scan flops were held at 1 and ``scan_en`` had a
setup budget only, so ``scan_en`` was compared in setup only. The models and this read-back do
not stand for the present constraints.

``make handoff`` reads the shift-mode models back at each corner as it does the functional ones,
under ``hje_shift.sdc`` with the port budgets moved to the top's registers, and with each scan
port a group of its own, so that a chain missing from a model shows. ``scan_en`` is compared in
setup only. In the flat top, every pin named inside the block must be found under the instance,
and the model top leaves those commands out. The read-back fails where the model and the flat top
differ by more than 10 ps at a port, or where a port has a path in only one of them or in
neither. The read-back of release 1.0's layout with the shift models (``make handoff`` run from
21:13 UTC on 2026-12-27 on layout-6's final database, with the hand-off scripts that follow
commit ``827428e`` and the shift constraints of commit ``9f656eb``), from
``readback_shift_CORNER.txt``:

.. list-table::
   :header-rows: 1

   * - corner
     - setup, model less flat top
     - hold, model less flat top
     - worst hold in the flat top, scan inputs / outputs
     - result
   * - SS
     - -2.4 to +3.7 ps
     - -4.1 to +5.3 ps
     - 56.7 ps (``scan_in[14]``) / 115.7 ps (``scan_out[6]``)
     - PASS
   * - TT
     - -1.5 to +2.3 ps
     - -2.4 to +3.0 ps
     - 36.3 ps (``scan_in[3]``) / 53.2 ps (``scan_out[6]``)
     - PASS
   * - FF
     - -0.9 to +1.5 ps
     - -1.3 to +1.9 ps
     - 21.8 ps (``scan_in[3]``) / 18.5 ps (``scan_out[6]``)
     - PASS

The setup columns include ``scan_en``, whose worst setup slack in the flat top is 4919.5 ps at
SS (model +0.3 ps), 5638.0 ps at TT and 5759.3 ps at FF. The scan outputs now time the path from
``scan_en`` through their gates, with about 5.65 ns of setup slack at SS, and the scan inputs keep
more than 7.5 ns. The block alone and both tops read 489.3 ps at SS for the mean ``clk_core``
arrival, as in functional mode. The same run rebuilt every functional file (models, early copies,
SDC, abstract, pin order and read-back) byte for byte as in the release run.

That run first failed at every corner in shift mode. The earliest path of each ``clk_core`` arc to
a scan output was measured with ``scan_en`` on ``clk_core`` too, so the early copy took the
``scan_en`` path for the clock arc, and the read-back failed by -347.6 to -524.5 ps in hold at the
13 scan outputs whose chains end on ``clk_core``. The arcs through from ``scan_en`` were then put
on a virtual clock of their own, and the shift-mode models and their model tops were made again
with the same commands on the same database, which passed as in the table. A model written before
``scan_en`` had its setup budget, without the arcs from ``scan_en``, failed the read-back in setup
at every scan output by +1886.3 to +2128.5 ps at SS.
