RTL freeze
==========

The RTL is frozen at commit ``fc6b6fd``. Nothing under ``rtl/`` has changed since, and the first
whole layout run (``layout-1``) showed no long path, hold-heavy structure or congestion that
needs an RTL change: setup was met at global route after repair (+3.6 ps at SS), global route had
no overflow, and the netlist passes the sign-off's rtl, equiv and structure checks. From now on an
RTL change needs a reason from a report, a review or a failing test.

.. list-table::
   :header-rows: 1

   * - item
     - frozen value
     - from
   * - ``PROBES_IN_FLIGHT``
     - 4
     - ``flow/config.mk`` (``SYNTH_PROBES_IN_FLIGHT``)
   * - cells after synthesis
     - 93,594
     - ``make synth``, commit ``fc6b6fd``
   * - cells as placed
     - 90,963, against the specification's estimate of about 50,000
     - run place-3
   * - cells after the clock tree and hold repair
     - 101,557 at global route
     - run layout-1
   * - core
     - 316.224 x 210.600 um (1.502 to 1)
     - ``FLOOR_CORE_AREA`` in ``flow/config.mk``
   * - die
     - 318.384 x 212.760 um
     - 1.08 um margin on each side
   * - utilization at the start
     - 47.7% (cells as scan twins, taps and macros over the core)
     - run place-3

The outline is the one that 48% utilization at an aspect ratio of 1.5 gave the frozen netlist.
``flow/config.mk`` now gives it as ``FLOOR_CORE_AREA``, so the floorplan no longer follows the
netlist's size. The floorplan stage with the frozen outline writes a DEF identical to the one
derived from the netlist.

The cell count stays a listed miss. ``PROBES_IN_FLIGHT`` = 2 would save about 3,700 cells and
lose the 3-tuple probe rate, and the larger savings found (per-entry clock gates in the request
FIFOs, about 1,000 cells a bank) change the RTL's structure, which the freeze now holds back
until a report asks for it (``trial_synthesis.rst``).
