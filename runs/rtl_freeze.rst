RTL freeze
==========

The RTL is frozen for the second time, at commit ``3aa0280``, after the changes that layout-1
called for (section "Second freeze" below). From now on an RTL change needs a reason from a
report, a review or a failing test. The first freeze, at commit ``fc6b6fd``, is kept below as the
record of layout-1.

First freeze
------------

The RTL was frozen at commit ``fc6b6fd``. The first whole layout run (``layout-1``) showed no long
path, hold-heavy structure or congestion that needed an RTL change: setup was met at global route
after repair (+3.6 ps at SS), global route had no overflow, and the netlist passed the sign-off's
rtl, equiv and structure checks.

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

Second freeze
-------------

Layout-1 showed that the first netlist was far over the planned size (90,963 cells as placed
against about 50,000), so the RTL was opened once more for the changes that the amended plan
lists, each with its reason:

.. list-table::
   :header-rows: 1

   * - change
     - reason
     - cells after synthesis
   * - ``PROBES_IN_FLIGHT`` = 2, one constant in ``rtl/hje_pkg.sv``
     - trial synthesis (``trial_synthesis.rst``): 2 is the value in range nearest 50,000
     - 86,463 (93,614 at 4)
   * - request FIFO entries behind a clock gate each, loads registered in dispatch at E2
     - requirement 9 and the trial synthesis (hold legs of about 1,000 cells a bank)
     - 80,473
   * - partition buffer input FIFO entries, pick and write stages, macro write data and spill
       line halves behind clock gates
     - requirement 9, the same hold legs
     - 77,552
   * - ``scan_out`` gated with ``scan_en`` in the stitching stage, not in the RTL
     - own check ``reset_xsim`` failed on layout-1's final netlist; review finding 20
     - flow only
   * - assertions held off by the bench while a reset acts, and a random-start run of the RTL
       (own check ``rtl_random_start``)
     - the assertions fired at time 0 from a random power-up state
     - bench only

Which groups keep their gates was decided on a trial placement of this netlist (run
``place-4``, placement with repair, ideal clocks). Every gate's enable arrived with room to spare,
so every group stays gated. The enable slack at the gate's ENA pin, before the tree moves the
gate's clock earlier by its own delay and its branch (about 60 to 100 ps at SS on layout-1):

.. list-table::
   :header-rows: 1

   * - gate group
     - worst enable slack (ps)
   * - bank gates (wake from E1), bank 7 worst
     - 153.6
   * - compactor, partition buffer, counters
     - 304.4
   * - partition buffer pick, write stage and write data gates
     - 474.7
   * - request FIFO entry gates, bank 3 worst
     - 714.2
   * - partition buffer input FIFO entry gates
     - 738.9

The count of clock gates went from 11 to 84 (64 request FIFO entries, 4 partition buffer input
entries, 5 local groups in the partition buffer).

.. list-table::
   :header-rows: 1

   * - item
     - second freeze
     - from
   * - ``PROBES_IN_FLIGHT``
     - 2
     - ``rtl/hje_pkg.sv``
   * - cells after synthesis
     - 77,552 (16,930 flops, 84 clock gates)
     - ``make synth``
   * - cells as placed
     - 75,581 with port and repair buffers, besides 12,134 taps and 20 macros
     - run place-4
   * - core
     - 305.424 x 203.580 um (1.500 to 1)
     - ``FLOOR_CORE_AREA`` in ``flow/config.mk``
   * - die
     - 307.584 x 205.740 um (63,282 um2, under the first frozen die's 67,740 um2)
     - 1.08 um margin on each side
   * - utilization at the start
     - 47.8% (cells as scan twins, taps and macros over the core)
     - run place-4

The cell count stays a listed miss against the specification's estimate of about 50,000. The
sustained probe rate at 2 slots is 2,481 tuples per 1,000 cycles on the bench (bar 2,000), and
first-hit latency is 11 cycles for every bank.

Bench, coverage and mutants on the frozen RTL (``signoff run --only
design,bench,coverage,mutants``): every run passes, coverage is 100% of lines (894) and of
branches (339), and 29 of 30 drawn mutants and 18 of 20 in control logic are caught. Three
survivors remain, and no test was added for them because none changes an output in functional
operation. Each was worked through the specification, and the output traces of every
run were compared, from zeros and from random starts, with and without the mutant (identical in all 12 runs):

- Bank 6's gate enable stuck at 1 (``bank.sv``, ``wake || clear_start``) only adds clock edges
  while the bank is idle, when every register behind the gate already holds its next value. The
  wake is a power saving, so no test can see it.
- ``count_is[3]`` stuck at 1 in the partition buffer only changes a push into a full input queue
  while it pops, which the four partition credits rule out.
- The clock inverted at bank 6's request FIFO entry 0 gate loads the entry half a cycle early with
  the same data, which nothing samples before the next rising edge. It shows only with
  ``scan_en`` high, where every entry loads on every edge.

The tool's proof returned undecided (two) or read the design as combinational (one), so all three
count as survivors under the bars.
