HJE interface
=============

HJE has two clocks, a west input stream, an east output stream, a register port and scan.
Everything seen at these ports is given here. The internal structure is in the HJE
specification.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 8 60

   * - port
     - dir
     - width
     - edge
     - function
   * - ``clk_core``
     - in
     - 1
     - north
     - core clock, 941 ps
   * - ``clk_reg``
     - in
     - 1
     - north
     - register port clock, 4.0 ns, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - north
     - core reset, active low, asynchronous at the pin
   * - ``rst_reg_n``
     - in
     - 1
     - north
     - register port reset, active low, asynchronous at the pin
   * - ``in_valid``
     - in
     - 1
     - west
     - a beat is offered
   * - ``in_ready``
     - out
     - 1
     - west
     - the beat is taken at this edge if ``in_valid`` is high; from a register
   * - ``in_data``
     - in
     - 256
     - west
     - lane i is bits 64i+63 to 64i: key in the low 32 bits, row ID in the high 32
   * - ``in_mask``
     - in
     - 4
     - west
     - bit i set when lane i holds a tuple
   * - ``out_valid``
     - out
     - 1
     - east
     - a line is offered
   * - ``out_ready``
     - in
     - 1
     - east
     - the line is taken at this edge if ``out_valid`` is high
   * - ``out_data``
     - out
     - 512
     - east
     - pair j in bits 64j+63 to 64j (build row ID low, probe row ID high), or a spill line
       of 8 tuples in input format
   * - ``out_count``
     - out
     - 4
     - east
     - pairs or tuples in the line, 1 to 8, packed from pair 0 upwards
   * - ``out_spill``
     - out
     - 1
     - east
     - the line is a spill line
   * - ``out_partition``
     - out
     - 6
     - east
     - partition number of a spill line, zero for a pair line
   * - ``reg_req``
     - in
     - 1
     - north
     - register access request
   * - ``reg_write``
     - in
     - 1
     - north
     - write when high, read when low
   * - ``reg_addr``
     - in
     - 16
     - north
     - byte address
   * - ``reg_wdata``
     - in
     - 32
     - north
     - write data
   * - ``reg_ack``
     - out
     - 1
     - north
     - one ``clk_reg`` cycle at the end of each access
   * - ``reg_rdata``
     - out
     - 32
     - north
     - read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable; low in functional mode
   * - ``scan_in``
     - in
     - 16
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - south
     - scan chain outputs, 0 while ``scan_en`` is low

All stream signals are sampled and launched on the rising edge of ``clk_core`` and the register
port on the rising edge of ``clk_reg``. Every stream input lands in a register, except
``out_ready``, which is the load enable of the output register, and every stream output leaves
from a register.

Streams
-------

Both streams use a valid/ready handshake. A transfer happens at a rising edge where valid and
ready are both high. A source that raises valid must hold it, and its data, until the transfer.

West stream. A beat carries up to four tuples. Lanes whose ``in_mask`` bit is clear are ignored,
and a beat with ``in_mask`` zero is taken and ignored. Tuples enter in lane order within a beat and in
beat order. ``in_ready`` is low while the mode is idle, while a mode switch or a flush is in progress
and while ``rst_core_n`` or its synchronized copy is active.

East stream. A pair line holds 1 to 8 (build row ID, probe row ID) pairs in pairs 0 to
``out_count`` - 1. Unused pairs and tuple slots read zero. A spill line holds 1 to 8 tuples of one
partition with ``out_spill`` high and ``out_partition`` set. A full spill line has 8 tuples, and a
partial line, sent by a flush, fewer. ``out_valid`` is low from the fourth ``clk_core`` edge after
``rst_core_n`` falls until the engine sends a line.

Hash and fields
---------------

Each key is hashed with CRC-32C (Castagnoli polynomial 0x1EDC6F41, reflected, initial value
0xFFFFFFFF, final inversion) over its four bytes, least significant byte first. For example the
key 0x00000000 gives 0x48674BC7 and the key 0x04030201 (bytes 01 02 03 04) gives 0x29308CF4.

.. list-table::
   :header-rows: 1

   * - field
     - bits of hash h
   * - bank
     - h[8:6]
   * - bucket
     - h[16:9]
   * - tag
     - h[31:17]
   * - partition, PARTITION_FIELD = 0
     - h[5:0]
   * - partition, PARTITION_FIELD = 1
     - h[22:17]
   * - partition, PARTITION_FIELD = 2 or 3
     - h[28:23]

Modes
-----

The engine is in one of four modes. The mode in use is the active mode, shown in STATUS.

.. list-table::
   :header-rows: 1

   * - MODE
     - name
     - what a tuple does
   * - 0
     - idle
     - no tuple is taken
   * - 1
     - partition
     - joins its partition's line, and a full line leaves as a spill line
   * - 2
     - build
     - is inserted into the hash table
   * - 3
     - probe
     - looks up the hash table, and each match leaves as a pair

Partition mode. Partition p has two lines of 8 tuples. Tuples fill the current line of their
partition in arrival order, and a full line is queued for output while the other line fills. When
both lines of a partition are full, intake stalls until one has left. A full line leaves with
``out_count`` = 8 and ``out_partition`` = p, and its tuples appear in the order that they
arrived. Lines of different partitions may leave in any order. Lines of one partition leave in
fill order.

Build mode. A tuple whose partition (by the active PARTITION_FIELD) differs from the active
BASE_PARTITION is dropped and counted in MISROUTED. Otherwise it goes to bank h[8:6] and is
prepended to the chain of bucket h[16:9]. A bank holds 256 tuples. A build tuple that finds its
bank full is dropped and counted in BUILD_DROPPED, and the bank's bit in OVERFLOW is set.

Probe mode. Misrouted tuples are dropped and counted as in build. Otherwise the tuple walks the
chain of its bucket and a pair (build row ID, probe row ID) is emitted for every build tuple of
that chain whose key equals the probe key. Duplicate build keys give one pair each. Pairs of one
bank leave in probe order, and the pairs of one probe leave newest build tuple first. The order
between banks is free, as is the position of a pair within its line. A pair line never waits for
more pairs: every pair leaves in the first line that can be sent after it is found. A probe while
the table is not valid (STATUS.table_valid low) finds every bucket empty.

Mode switch. Every write to MODE starts a switch, also one that names the active mode:

1. ``in_ready`` falls in the cycle after the write reaches the core, and STATUS.busy rises.
2. Every tuple already taken finishes in the old mode, and every line that it produces has been
   taken at the east port (``out_valid`` low).
3. Leaving partition mode sends every partial line, each partition's older line first, and waits
   until the last one has been taken.
4. The shadow copies of BASE_PARTITION and PARTITION_FIELD become active.
5. Entering build clears the table: table_valid falls, every bucket is emptied (256 cycles), every
   bank's node store and OVERFLOW bit are cleared, and table_valid rises. Entering any other mode
   leaves the table as it is.
6. The active mode becomes MODE, busy falls and intake resumes unless the mode is idle or a switch
   or flush is waiting.

A MODE write while a switch is in progress does not interrupt it. The switch runs to its end and a
new switch then starts to the last value written. Writing MODE = 2 again while in build therefore
clears the table and starts an empty build. Writing MODE = 1 again while in partition flushes
every partial line before a new PARTITION_FIELD applies, so that no spill line mixes two fields.

Flush. Writing CONTROL with bit 0 set stops intake, lets every tuple already taken finish, and in
partition mode sends every partial line. Busy stays high, and intake stays stopped, until the last
line has been taken. In build and probe mode a flush only drains the pipeline. A flush that arrives
during a switch is carried out after it. While a switch or flush is in progress, a later MODE write
joins the one waiting switch, which goes to the last value written, and a later flush joins the one
waiting flush. The two run in the order of their first writes.

Registers
---------

Accesses are 32 bits wide. ``reg_addr`` bits 1 and 0 are ignored. Unlisted addresses read zero,
and writes to them, and to read-only registers, are acknowledged and have no effect.

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 60

   * - address
     - name
     - access
     - contents
   * - 0x00
     - ID
     - RO
     - 0x484A4501
   * - 0x04
     - MODE
     - RW
     - [1:0] requested mode; reset 0
   * - 0x08
     - CONTROL
     - WO
     - bit 0 FLUSH, bit 1 CLEAR_COUNTERS; reads zero
   * - 0x0C
     - STATUS
     - RO
     - [1:0] active mode, [2] busy, [3] table_valid, [4] any OVERFLOW bit
   * - 0x10
     - BASE_PARTITION
     - RW
     - [5:0] shadow value; reset 0
   * - 0x14
     - PARTITION_FIELD
     - RW
     - [1:0] shadow value; reset 0
   * - 0x18
     - OVERFLOW
     - RO
     - bit k: bank k dropped a build tuple since the table was last cleared
   * - 0x20
     - TUPLES_IN
     - RO
     - tuples taken at the west port (lanes with ``in_mask`` set)
   * - 0x24
     - MISROUTED
     - RO
     - build and probe tuples dropped for their partition
   * - 0x28
     - BUILD_INSERTED
     - RO
     - build tuples inserted
   * - 0x2C
     - BUILD_DROPPED
     - RO
     - build tuples dropped by a full bank
   * - 0x30
     - PROBES_DONE
     - RO
     - probe tuples whose chain walk has ended
   * - 0x34
     - PAIRS_OUT
     - RO
     - pairs in pair lines taken at the east port
   * - 0x38
     - PAIR_LINES
     - RO
     - pair lines taken at the east port
   * - 0x3C
     - SPILL_LINES
     - RO
     - spill lines taken at the east port

Reads of MODE, BASE_PARTITION and PARTITION_FIELD return the value last written, which may not be
active yet. Bits outside the listed fields read zero. The counters are 32 bits, wrap at 2^32, and
are cleared by ``rst_core_n`` and by CLEAR_COUNTERS. An event in the cycle of CLEAR_COUNTERS is not
counted. STATUS.busy is high while a switch or flush is pending or running, or while any tuple, pair
or line is inside the engine (including a line waiting at the east port, and tuples held in partial
lines in partition mode until a flush sends them).

Register access
---------------

An access starts at a ``clk_reg`` edge where ``reg_req`` is high and the port is idle. The port then
holds ``reg_write``, ``reg_addr`` and ``reg_wdata`` as sampled at that edge, and the host must keep
them and ``reg_req`` until ``reg_ack``. ``reg_ack`` is high for exactly one ``clk_reg`` cycle, with
``reg_rdata`` valid (zero after a write). ``reg_rdata`` holds its value until the next ``reg_ack``.
``reg_ack`` rises at the third ``clk_reg`` edge after the edge that takes the request, and a
``reg_req`` held high is taken as a new access at the sixth edge after the one that took the access
before. These edges hold when the core is not in reset and both clocks run at their rated periods;
each synchronizer that resolves late adds one edge.

A write takes effect in the core before ``reg_ack``. A read returns the register's value at one
core edge between the request and ``reg_ack``.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
   * - ``rst_core_n``
     - 32 ``clk_core`` cycles
     - the whole engine: mode idle, table not valid, counters, OVERFLOW, all registers of the
       register map, lines in flight, ``out_valid`` low
   * - ``rst_reg_n``
     - 8 ``clk_reg`` cycles
     - the register port's handshake: ``reg_ack`` low

``rst_core_n`` alone, asserted at any time, including in the middle of traffic or of a register
access: ``in_ready`` and ``out_valid`` are low from the fourth ``clk_core`` edge after the pin falls
and stay low until the engine is out of reset and in a mode that takes tuples. Tuples and lines in
flight are lost. ``reg_ack`` is low from the fourth ``clk_reg`` edge after the pin falls until the
core is out of reset. An access acknowledged before then was served before the reset took hold, and
a write among them is cleared by the reset. Every other access pending across the reset is carried
out once the core is out of reset, so that a write may take effect twice if the reset falls between
its effect and its acknowledge. Read data already on its way to the ``clk_reg`` side is held stable,
since the core's read data register has no reset and loads only when it serves an access.

``rst_reg_n`` alone: ``reg_ack`` is low from the fourth ``clk_reg`` edge after the pin falls until
the reset ends. An access under way may still be acknowledged up to the third ``clk_reg`` edge after
the pin falls. Otherwise it takes effect in the core once, or not at all, and is not acknowledged.
The core is not otherwise disturbed. After the reset the port is idle as soon as the core has seen
its request fall.

Both together, from any start state: each must meet its own minimum length, measured from the
later of the two falling edges. The engine then starts idle, with no register access carried out
from the power-up state of the port.

The first ``clk_reg`` edge after ``rst_reg_n`` has been seen high by the port's reset synchronizer
may take an access. The first ``clk_core`` edge at which ``in_ready`` can rise is the one after a
MODE write has been carried out.

Scan
----

The chains shift while ``scan_en`` is high, with both clocks at 100 MHz and rising together. Chain
i runs from ``scan_in[i]`` to ``scan_out[i]``, and ``scan_out[i]`` then shows the chain's last
flop. The flow gates each ``scan_out`` bit with ``scan_en``, so the outputs read 0 while
``scan_en`` is low, in functional operation and during and after either reset, whatever the
flops hold.
