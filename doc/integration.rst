Fanlight-FCRX integration notes
===============================

Fanlight-FCRX is placed in the chip as one hard block, ``fcrx``. It is a
rectangle of 2,803.20 x 1,765.26 um with a 250 x 250 um keep-out at its
northeast corner, where the chip places its process and temperature monitor.
The block has three asynchronous clocks, one supply pair on TopMetal1 and
signal pins on three edges. We hand over two databases. The frozen database
is the design as signed off on the kit that was current at RTL freeze, and
the ECO database is the same design after the late kit update. The chip
takes the ECO database.

Hand-off views
--------------

``make handoff`` writes the views of the frozen routed database to
``build/handoff/frozen/``, and ``make handoff-eco`` writes those of the ECO
database to ``build/handoff/eco/``. Each target first brings its database up
to date. From a routed database the views take about a minute on four cores.
Every view is written from the database itself, so a view never mixes two
layouts.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - View
     - File
     - Contents
   * - Layout
     - ``fcrx.gds``
     - the routed block with the kit's cell and SRAM layouts merged in
   * - Netlist
     - ``fcrx.v``
     - the routed netlist, with fill and antenna cells and without supply
       ports
   * - Abstract
     - ``fcrx.lef``
     - outline, signal pins on the edges, supply pins on TopMetal1 and
       obstructions on Metal1 to Metal5
   * - Pin order
     - ``fcrx.pins``
     - every signal pin by edge and in order, with its layer and centre
   * - Constraints
     - ``fcrx_func.sdc``, ``fcrx_shift.sdc``
     - each mode as sign-off reads it, written out as plain SDC
   * - Parasitics
     - ``fcrx_<corner>.spef``
     - the routed wires at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
       ``fast_1p32V_m40C``
   * - Timing views
     - ``fcrx_<corner>.lib``
     - one Liberty cell ``fcrx`` for each of the three corners, in the
       functional mode

Notes on how the views are made:

* The SDC files are written by the timer after it has read the committed
  constraints on the routed block, with the clock trees propagated and the
  slow and fast corners loaded. We hand over these files rather than the
  committed ones, because the committed files call the sign-off helper that
  places each port budget against the mean clock arrival at the block's
  registers. The written files hold the result as a plain ``-reference_pin``
  on one register near that mean, so any SDC reader can take them.
* The parasitics are extracted with the kit's rules, as in the flow. The
  slow and fast files carry the 12% capacitance spread that sign-off applies
  to its max and min RC corners, in their ``*C_UNIT`` line. The typical file
  is nominal.
* Each timing view is written in a session with only its own corner loaded.
  With several corners loaded, the fast view would get the slow
  clock-to-output. The views are written from a copy of the functional SDC
  without its ``set_driving_cell`` lines, because the model would otherwise
  count the clock port's driver into every arc.
* The timing views leave out the block's own clock-to-clock exceptions. These
  concern paths inside the block, and the timer warns that a view may be
  slightly tight because of them.
* Shift mode has no timing view. The chip can time it flat, from the
  netlist, the parasitics and ``fcrx_shift.sdc``.

Outline and keep-out
--------------------

The die is 2,803.20 x 1,765.26 um, with its origin at the southwest corner.
The keep-out covers x from 2,553.20 um and y from 1,515.26 um to the northeast
corner. It holds no cells, pins, wires or straps of the block on any layer.
The abstract leaves it free on every layer, and its ``OVERLAP`` shapes give
the L-shaped outline, so the chip's placer can put the monitor there. Below
TopMetal1 the monitor's routing can reach the keep-out only from the north or
the east, because the block blocks Metal1 to Metal5 on its other two sides.

Pins
----

The pins are placed in groups, each in the order of its bus bits from bit 0.
``fcrx.pins`` of each database is the reference. It lists the west and east
edges from south to north and the south edge from west to east. The north
edge has no pins. The groups of the frozen database are:

.. list-table::
   :header-rows: 1
   :widths: 10 50 14 26

   * - Edge
     - Pins in order
     - Layer
     - Span (um)
   * - west
     - ``mac0_valid``, ``mac0_data``, ``mac0_keep``, ``mac0_sof``,
       ``mac0_eof``, ``mac0_crc_ok``
     - Metal3
     - y 632.5 to 698.9
   * - west
     - ``clk_mac``, ``rst_mac_n``
     - Metal3
     - y 847.6 to 848.4
   * - west
     - ``mac1_valid``, ``mac1_data``, ``mac1_keep``, ``mac1_sof``,
       ``mac1_eof``, ``mac1_crc_ok``
     - Metal3
     - y 953.4 to 1,019.8
   * - south
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``,
       ``reg_ack``, ``reg_rdata``, ``reg_error``
     - Metal2
     - x 505.9 to 581.8
   * - south
     - ``clk_reg``, ``rst_reg_n``
     - Metal2
     - x 1,177.9 to 1,178.9
   * - south
     - ``clk_core``, ``rst_core_n``
     - Metal2
     - x 1,373.8 to 1,374.7
   * - south
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - Metal2
     - x 1,675.2 to 1,691.5
   * - east
     - ``fab_valid``, ``fab_ready``, ``fab_data``, ``fab_keep``,
       ``fab_first``, ``fab_last``, ``fab_queue``, ``fab_marker``,
       ``fab_error``
     - Metal3
     - y 497.3 to 627.5

The west and east pins stand 0.84 um apart and the south pins 0.96 um. There
are 420 signal pins in all. The ECO keeps every pin in place, and sign-off of
the ECO database compares them with the frozen database.

Layers
------

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - Layer
     - In the block
     - For the chip over the block
   * - Metal1 to Metal4
     - cell rails, signals, SRAM pins
     - blocked
   * - Metal5
     - signals, supply straps over the SRAMs
     - blocked
   * - TopMetal1
     - supply straps, which are the supply pins
     - the pins only, free between the straps
   * - TopMetal2
     - not used
     - free

Power hookup
------------

``VDD`` and ``VSS`` are vertical TopMetal1 straps, 2.2 um wide, one pair
every 60 um across the core. They run the core height, and the pairs east of
x = 2,553.20 um stop below the keep-out. The SRAMs' ``VDD!`` and
``VDDARRAY!`` are joined to ``VDD`` inside the block. The chip connects the
straps from TopMetal2 stripes that cross them, with TopVia2 where they
meet.

The block's own static drop limit is 3% per rail, from the TopMetal1 pins to
the cells. The chip's drop above the pins adds to it, so the block's share of
the chip's budget must be agreed with chip integration. The specification
estimates the block's current and drop in its section on the IR budget.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Block drop limit, each rail
     - 3% (36 mV at 1.20 V)
   * - Block drop measured
     - 1.1 mV (0.095%) at 85.7 mW on the workload, typical corner, fed at
       the TopMetal1 pins (run r05)
   * - Share of the chip budget
     - to be agreed

Clocks and resets
-----------------

The three clocks are mutually asynchronous. Every signal that crosses between
them goes through a synchronizer inside the block, so the chip needs no
phase relation between them.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Clock port
     - Frequency
     - Ports timed to it
   * - ``clk_core``
     - 115 MHz
     - ``fab_*``, ``scan_en`` in the functional mode, chains 0 to 5
   * - ``clk_mac``
     - 106.25 MHz
     - ``mac0_*``, ``mac1_*``, chain 6
   * - ``clk_reg``
     - 50 MHz
     - ``reg_*``, chain 7

Each timing view gives the insertion delay of each clock tree as its
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs. The chip's tree
must allow for that delay at each clock port, so that its own registers meet
the block's at the budgets below.

The resets are active low. Each is asserted asynchronously and released
through the synchronizer of its own domain. A reset must stay low for at
least the length below, and every clock that it reaches must run meanwhile.
The specification derives these lengths in its section on the minimum reset
length.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Reset
     - Clocks it reaches
     - Minimum length
   * - ``rst_mac_n``
     - ``clk_mac``, ``clk_core``
     - 30 ns
   * - ``rst_core_n``
     - ``clk_core``, ``clk_mac``, ``clk_reg``
     - 60 ns
   * - ``rst_reg_n``
     - ``clk_reg``, ``clk_core``
     - 60 ns

In the functional mode ``test_mode`` and ``scan_en`` must be held at 0. For
scan shift, the tester drives all three clock ports with the 25 MHz shift
clock, holds ``test_mode`` at 1 and raises ``scan_en`` while it shifts. The
eight chains run from ``scan_in[i]`` to ``scan_out[i]``.

Port timing budgets
-------------------

Each budget counts from the mean clock arrival at the block's registers, not
from the clock port. Every input is driven by ``sg13g2_buf_2`` and every
output carries 20 fF in the constraints. The minimum delay is 0 ns on every
port.

.. list-table::
   :header-rows: 1
   :widths: 34 16 25 25

   * - Ports
     - Clock
     - Input delay (max)
     - Output delay (max)
   * - ``mac0_*``, ``mac1_*``
     - ``clk_mac``
     - 4.2 ns
     -
   * - ``fab_ready``
     - ``clk_core``
     - 4.35 ns
     -
   * - other ``fab_*``
     - ``clk_core``
     -
     - 4.35 ns
   * - ``reg_*``
     - ``clk_reg``
     - 8 ns
     - 8 ns
   * - ``scan_in``, ``scan_out``, ``scan_en`` (functional mode)
     - chain clock
     - 25% of the period
     - 25% of the period
   * - every port (shift mode)
     - shift clock
     - 25% of the period
     - 25% of the period

The chip must meet its own side of each budget:

* An input must reach the block's pin no later than its input delay after the
  clock edge at the block's registers, and must not change before that edge.
* An output must be captured by the chip within its output delay, counted
  back from the next edge, and the chip's capture must tolerate a change
  right after the edge.
* The drivers of the chip must be no weaker than ``sg13g2_buf_2``, and the
  load on each output no more than 20 fF, or the block's side must be timed
  again with the chip's values.

The reset ports have no budget. Their assertion is bounded to 8 ns inside
the block, and their release is synchronized.

Late kit update
---------------

The kit's late release bans the delay-gate cells and the smallest buffers and
inverters, and raises the wire capacitance of Metal1 to Metal5 by 10%. We
apply it as an ECO on the routed frozen database. The ECO replaces and adds
cells and reroutes their nets, and it keeps the logic, the macros, the pins
and the outline.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - In the ECO set
   * - GDS, netlist
     - the ECO database, without any banned cell
   * - Abstract, pin order
     - same outline, pins and obstructions as the frozen set, with pin
       antenna values of the ECO wires
   * - Parasitics
     - extracted with the updated extraction rules
   * - Timing views
     - from the updated cell Liberty and those parasitics
   * - Constraints
     - the same committed constraints, written out on the ECO layout, so
       the reference registers can differ from the frozen set's

The chip must take every view from one set. A frozen timing view with the ECO
GDS, or the reverse, times wires and cells that are not in the layout.

Sign-off status
---------------

**Not final.** The sign-off status of both databases, with the figures of
the last sign-off run, is kept in the README. These notes repeat none of
those figures, since they change with each run. Until the README reports
sign-off at every level, the views are for floorplan and integration work
and not for tape-out.
