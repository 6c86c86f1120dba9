Fanlight-FCRX integration notes
===============================

Fanlight-FCRX is placed in the chip as one hard block, ``fcrx``. It is a
rectangle of 2,803.20 x 1,765.26 um with a 250 x 250 um keep-out at its
northeast corner, where the chip places its process and temperature monitor.
The block has three asynchronous clocks, one supply pair on TopMetal1 and
signal pins on three edges.

We hand over seven databases. The chip takes the release 1.9 database
(run ``r20_link``, configuration ``fcrx_fix``). It has the logic of release
1.3 with the mends of releases 1.7, 1.8 and 1.9, in a layout of its own on the
late kit with the pins, pin order and outline that every earlier database
kept (see `Release 1.9 database`_). The 133 MHz grade and the low-power revision carry the same
logic in layouts of their own (see `133 MHz grade`_ and `Low-power
revision`_). The earlier databases keep the faults. The frozen database is
the design as routed and checked on the kit that was current at RTL freeze,
and the ECO database is the same design after the late kit update. The
retire ECO database of release 1.2 (run ``r12_retire_eco``) fixed three
faults of the automatic retire path, and the spare-cell database of release
1.3 (run ``r13_spare_cells``) added spare cells to it. ``make signoff``
rebuilds the frozen database, the release 1.9 database, the grade and the
revision. The release 1.7 databases build at commit 4f8660c and those of
release 1.8 at commit 3efaaf7. The ECO databases of releases 1.0 to 1.3 stay buildable by their
own targets, and their views and compares come from the clean-checkout
builds of runs r11 to r16.

Hand-off views
--------------

``make handoff`` writes the views of the frozen routed database to
``build/handoff/frozen/``, and ``make handoff-eco`` writes those of the ECO
database to ``build/handoff/eco/``. Each target first brings its database up
to date. Every view of a set is written from that set's database, so a set
never mixes two layouts. The chip must take all its views from one set. A
frozen timing view with the ECO GDS, or the reverse, times wires and cells
that are not in the layout.

Frozen database
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 12 22 36

   * - File
     - Corner or mode
     - From
     - Rests on
   * - ``build/handoff/frozen/fcrx.gds``
     -
     - ``build/flow/6_final.gds`` (r11), ``make handoff``
     - the routed block with the kit's cell and SRAM layouts merged in
   * - ``build/handoff/frozen/fcrx.v``
     -
     - ``build/flow/6_final.v`` (r11), ``make handoff``
     - the routed netlist, with fill and antenna cells and without supply
       ports
   * - ``build/handoff/frozen/fcrx.lef``
     -
     - ``build/flow/6_final.odb`` (r11), ``make handoff``
     - outline and pins of the database, obstructions on Metal1 to Metal5
       over the die less the keep-out, pin antenna areas of the frozen wires
   * - ``build/handoff/frozen/fcrx.pins``
     -
     - ``build/flow/6_final.odb`` (r11), ``make handoff``
     - the pin shapes of the database, sorted by edge
   * - ``build/handoff/frozen/fcrx_func.sdc``
     - ``func``
     - ``build/flow/6_final.odb`` (r11), ``make handoff``
     - the committed functional constraints, read on the routed block with
       propagated trees at the slow and fast corners and written as plain SDC
   * - ``build/handoff/frozen/fcrx_shift.sdc``
     - ``shift``
     - ``build/flow/6_final.odb`` (r11), ``make handoff``
     - the committed shift constraints, written in the same way
   * - ``build/handoff/frozen/fcrx_slow_1p08V_125C.spef``
     - ``slow_1p08V_125C``
     - ``build/flow/6_final.odb`` (r11), ``make handoff``
     - one nominal extraction with the kit's rules, spread to the corner by
       the same 12% capacitance scaling that sign-off applies (x1.12)
   * - ``build/handoff/frozen/fcrx_typ_1p20V_25C.spef``
     - ``typ_1p20V_25C``
     - ``build/flow/6_final.odb`` (r11), ``make handoff``
     - the nominal extraction itself
   * - ``build/handoff/frozen/fcrx_fast_1p32V_m40C.spef``
     - ``fast_1p32V_m40C``
     - ``build/flow/6_final.odb`` (r11), ``make handoff``
     - the nominal extraction, spread by the same 12% (x0.88)
   * - ``build/handoff/frozen/fcrx_slow_1p08V_125C.lib``
     - ``slow_1p08V_125C``
     - ``build/flow/6_final.odb`` (r11), ``make handoff``
     - the kit's cell and SRAM Liberty at that corner and its SPEF, timing
       model written from the functional constraints, one corner a session
   * - ``build/handoff/frozen/fcrx_typ_1p20V_25C.lib``
     - ``typ_1p20V_25C``
     - ``build/flow/6_final.odb`` (r11), ``make handoff``
     - the same, at the typical corner
   * - ``build/handoff/frozen/fcrx_fast_1p32V_m40C.lib``
     - ``fast_1p32V_m40C``
     - ``build/flow/6_final.odb`` (r11), ``make handoff``
     - the same, at the fast corner, with the SRAMs' -55 C view

ECO database
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 12 22 36

   * - File
     - Corner or mode
     - From
     - Rests on
   * - ``build/handoff/eco/fcrx.gds``
     -
     - ``build/eco/fcrx_eco.gds`` (r11), ``make handoff-eco``
     - the ECO layout with the kit's cell and SRAM layouts merged in, and no
       banned cell
   * - ``build/handoff/eco/fcrx.v``
     -
     - ``build/eco/fcrx_eco.v`` (r11), ``make handoff-eco``
     - the ECO netlist, with fill and antenna cells and without supply ports
   * - ``build/handoff/eco/fcrx.lef``
     -
     - ``build/eco/fcrx_eco.odb`` (r11), ``make handoff-eco``
     - the same outline, pins and obstructions as the frozen abstract, pin
       antenna areas of the ECO wires
   * - ``build/handoff/eco/fcrx.pins``
     -
     - ``build/eco/fcrx_eco.odb`` (r11), ``make handoff-eco``
     - the pin shapes of the database, sorted by edge
   * - ``build/handoff/eco/fcrx_func.sdc``
     - ``func``
     - ``build/eco/fcrx_eco.odb`` (r11), ``make handoff-eco``
     - the committed functional constraints, read on the ECO layout with the
       updated kit's Liberty, so the reference registers differ from the
       frozen set's
   * - ``build/handoff/eco/fcrx_shift.sdc``
     - ``shift``
     - ``build/eco/fcrx_eco.odb`` (r11), ``make handoff-eco``
     - the committed shift constraints, written in the same way
   * - ``build/handoff/eco/fcrx_slow_1p08V_125C.spef``
     - ``slow_1p08V_125C``
     - ``build/eco/fcrx_eco.odb`` (r11), ``make handoff-eco``
     - one nominal extraction with the updated rules, whose Metal1 to Metal5
       capacitance is 10% higher (written by ``eco/kit_update.py``), spread
       by the same 12% as sign-off (x1.12)
   * - ``build/handoff/eco/fcrx_typ_1p20V_25C.spef``
     - ``typ_1p20V_25C``
     - ``build/eco/fcrx_eco.odb`` (r11), ``make handoff-eco``
     - the nominal extraction with the updated rules
   * - ``build/handoff/eco/fcrx_fast_1p32V_m40C.spef``
     - ``fast_1p32V_m40C``
     - ``build/eco/fcrx_eco.odb`` (r11), ``make handoff-eco``
     - the nominal extraction with the updated rules, spread by 12% (x0.88)
   * - ``build/handoff/eco/fcrx_slow_1p08V_125C.lib``
     - ``slow_1p08V_125C``
     - ``build/eco/fcrx_eco.odb`` (r11), ``make handoff-eco``
     - the updated kit's cell Liberty (``build/kit_update/``) and the kit's
       SRAM Liberty with the ECO SPEF, written from the functional
       constraints, one corner a session
   * - ``build/handoff/eco/fcrx_typ_1p20V_25C.lib``
     - ``typ_1p20V_25C``
     - ``build/eco/fcrx_eco.odb`` (r11), ``make handoff-eco``
     - the same, at the typical corner
   * - ``build/handoff/eco/fcrx_fast_1p32V_m40C.lib``
     - ``fast_1p32V_m40C``
     - ``build/eco/fcrx_eco.odb`` (r11), ``make handoff-eco``
     - the same, at the fast corner, with the SRAMs' -55 C view

Retire ECO database
~~~~~~~~~~~~~~~~~~~

``make handoff-eco-retire`` writes the same twelve views of
``build/eco_retire/fcrx_eco_retire.odb`` to ``build/handoff/eco_retire/``, in
the same way and with the same updated kit views as the ECO set. The
databases of releases 1.0 and 1.1 can stop every lookup until ``rst_core_n``
falls when automatic retires fill their queue while every migration slot is
busy, can lose an automatic retire, and can retire a new exchange of a key
with a stale one. The specification and the interface document give the
rules of the fix, and the ECO notes in ``eco/README.rst`` the method.

``make handoff-compare-retire`` compares the abstract and pin order with the
ECO set of the same build, whose views equal those of release 1.1. The pin
file and the abstract are equal, antenna areas included (r12). What the chip
sees change:

* The netlist. 613 cells are added and 58 removed, and one flop,
  ``u_xlookup.retire_hold``, is new. It is stitched into the chain of
  ``scan_out[4]``, which is now 1,817 flops long (1,816 before), so the
  tester's pattern for that chain grows by one bit. The other chains keep
  their lengths and every scan port stays where it was.
* The timing views. The minimum period of ``clk_core`` in the slow view rises
  from 8.32 to 8.57 ns (the period is 8.695 ns), because the new path into
  the hold flop is the block's worst. ``scan_out[4]`` leaves up to 0.19 ns
  later at the slow corner. Every other arc of the three views moves by less
  than 0.03 ns (r12).
* The parasitics of the rerouted nets, in all three SPEF files.
* The GDS, with the new cells and wires on every layer up to Metal5.

Spare-cell database
~~~~~~~~~~~~~~~~~~~

``make handoff-eco-spare`` writes the same twelve views of
``build/eco_spare/fcrx_eco_spare.odb`` to ``build/handoff/eco_spare/``, with the
same updated kit views, and adds ``fcrx_spare_cells.csv``, the spare-cell list:
each spare and tie cell with its master, the lower left corner of its place in
um, its orientation and its cluster. A later metal-only fix names its spares
from this list. ``eco/README.rst`` gives the mix, the spacing and the tie rule.
The logic is that of the retire ECO database, which this database replaces.

``make handoff-compare-spare`` compares the abstract and pin order with the
retire ECO set of the same build. The pin file and the abstract are equal,
antenna areas included (r13). What the chip sees change:

* The netlist. 2,323 spare cells and 915 tie cells are added, all named
  ``spare_*``. Every spare input is tied low and every spare output is open,
  so no net of the retire ECO netlist changes. The spare flops join no scan
  chain, and their clock and reset pins are tied low, so the chains, the
  clock tree and its sinks stay as they were.
* The timing views. The minimum period of ``clk_core`` in the slow view rises
  from 8.57 to 8.59 ns, because new tie wires couple to two nets of the
  block's worst path. Every other arc of the three views moves by less than
  0.01 ns (r13).
* The parasitics, in all three SPEF files, of the tie nets and of the 214
  start nets whose wires the router moved by a track or so.
* The GDS, with the spares, the tie cells and their wires, and the fill
  around them.

Release 1.9 database
~~~~~~~~~~~~~~~~~~~~

``make handoff-fix`` writes the same twelve views of the release 1.9 database
(``build/fcrx_fix/spare/``) to ``build/handoff/fcrx_fix/``, with the updated kit
views and the block's constraints, and adds its spare-cell list. The database
has the logic of release 1.3 with the mends of releases 1.7, 1.8 and 1.9 (runs
r17, r18 and r20) and takes the place of the release 1.8 database.

``make handoff-compare-fix`` compares the abstract and pin order with the
frozen set of the same build. The pin file is equal (420 signal pins), and
the abstract is equal in outline, pins, layers and obstructions. Its antenna
areas differ on all 420 pins, because the wires behind them are new, so the
chip checks its antennas again with this abstract (r20). What the chip sees
differ from the release 1.8 database:

* The netlist, the parasitics, the GDS and the spare-cell list are new, and
  the cell names do not correspond, so a metal-only fix made for one does
  not apply to the other.
* Under overload the fabric sees one frame every 2.0 cycles at both grades,
  also on a core queue that ``fab_ready`` let grow deep.
* The scan chains keep their number and clocks, and their lengths change
  with the netlist (1,934 to 1,941 flops in the six ``clk_core`` chains, 1,316
  in ``clk_mac``'s and 90 in ``clk_reg``'s), so the tester's patterns are
  made again.
* The block draws 94.0 mW on the workload at the typical corner, against
  the release 1.8 database's 92.6 mW.
* The timing views are new, and top-level timing is run again with them.
  The port budgets and constraints are the block's.

133 MHz grade
~~~~~~~~~~~~~

``make handoff-133`` writes the same twelve views of the grade's database
(``build/fcrx_133/spare/``) to ``build/handoff/fcrx_133/``, with the updated
kit views and the grade's constraints, and adds its spare-cell list. The grade
has the logic of the release 1.9 database and takes its place in a chip whose
fabric runs at 133 MHz. ``make handoff-compare-133`` compares its abstract and
pin order with the release 1.9 set: the pin file is equal, and the abstract
but for the antenna areas of 391 pins (r20). What the chip sees differ:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Release 1.9 database
     - 133 MHz grade
   * - ``clk_core`` period
     - 8.695 ns
     - 7.5 ns
   * - fabric budget, ``fab_*`` inputs and outputs
     - 4.35 ns
     - 3.75 ns
   * - MAC, register port and shift budgets
     - 4.2 ns, 8.0 ns, 25%
     - unchanged
   * - power on the workload, typical corner
     - 94.0 mW
     - 103.9 mW
   * - spare cells
     - 119 clusters, 2,737 spares, 1,079 tie cells
     - 122 clusters, 2,806 spares, 1,102 tie cells

The netlist, the parasitics, the GDS and the spare-cell list are the grade's
own, and a metal-only fix made for one database does not apply to the other.

Low-power revision
~~~~~~~~~~~~~~~~~~

``make handoff-lp`` writes the same twelve views of the revision's database
(``build/fcrx_lp/spare/``) to ``build/handoff/fcrx_lp/``, with the updated kit
views and the block's constraints, and adds its spare-cell list. The revision
takes the place of the release 1.9 database and behaves the same at every
port in every cycle (``make lp-trace`` compares the port traces of every bench
run). ``make handoff-compare-lp`` compares its abstract and pin order with the
release 1.9 set: the pin file is equal, and the abstract but for the antenna
areas of 411 pins (r20). It draws 80.6 mW on the workload against the
database's 94.0 mW. The netlist has the revision's clock gates, and its
netlist, parasitics, GDS and spare-cell list (122 clusters, 2,806 spares, 1,095 tie cells) are its own. Top-level timing is run again with its views.

How the views are made
~~~~~~~~~~~~~~~~~~~~~~

* The committed constraints call the sign-off helper that places each port
  budget against the mean clock arrival at the block's registers. The
  written SDC files hold the result as a plain ``-reference_pin`` on one
  register near that mean, so any SDC reader can take them.
* Each timing view is written in a session that loads only that corner.
  With several corners loaded, the fast view would get the slow
  clock-to-output. In the frozen slow, typical and fast views ``fab_valid``
  rises 2.60, 1.65 and 1.12 ns after ``clk_core`` for an ideal clock edge and
  the smallest load (r11). Release 1.0's views gave 2.53, 1.57 and 1.03 ns,
  because their extraction took the platform's via resistance.
* The extraction takes the via resistance of the kit's technology LEF, as
  sign-off's does, in place of the tenth of it that the platform's RC
  script sets for estimates.
* The views are written from a copy of the functional SDC without its
  ``set_driving_cell`` lines, which name the slow library and would count
  the clock port's driver into every arc. The copy keeps the 5% OCV derates.
* The timing views leave out the exceptions between the block's clocks.
  These concern paths inside the block, and the timer warns that a view may
  be slightly tight because of them.
* Shift mode has no timing view. The chip can time it flat, from the
  netlist, the parasitics and ``fcrx_shift.sdc``.

The ECO in the chip floorplan
-----------------------------

The ECO replaces and adds cells and reroutes their nets. It keeps the logic,
the macros, the pins and the outline, so the ECO abstract drops into the
frozen block's place without a change to the chip floorplan. What changes for
the chip is timing, power and the pins' antenna areas.

Outline and keep-out
~~~~~~~~~~~~~~~~~~~~

The die is 2,803.20 x 1,765.26 um, with its origin at the southwest corner.
The keep-out covers x from 2,553.20 um and y from 1,515.26 um to the northeast
corner. In the block's database it carries a placement blockage and an
obstruction on every routing layer, so it holds no cells, pins, wires or
straps of the block. The abstract leaves it free on every layer, and its
``OVERLAP`` shapes give the L-shaped outline, so the chip's placer can put
the monitor there. Below TopMetal1 the monitor's routing can reach the
keep-out only from the north or the east, because the block blocks Metal1 to
Metal5 on its other two sides.

Layers
~~~~~~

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
     - free between the straps
   * - TopMetal2
     - not used
     - free

Pins
~~~~

The pins are placed in groups, each in the order of its bus bits from bit 0.
``fcrx.pins`` lists the west and east edges from south to north and the south
edge from west to east. The north edge has no pins. The west and east pins
stand 0.84 um apart and the south pins 0.96 um. There are 420 signal pins,
and the spans below are those of the r11 views, whose pins and pin order
equal release 1.0's.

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
     - y 598.9 to 665.3
   * - west
     - ``clk_mac``, ``rst_mac_n``
     - Metal3
     - y 862.7 to 863.5
   * - west
     - ``mac1_valid``, ``mac1_data``, ``mac1_keep``, ``mac1_sof``,
       ``mac1_eof``, ``mac1_crc_ok``
     - Metal3
     - y 999.6 to 1,066.0
   * - south
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``,
       ``reg_ack``, ``reg_rdata``, ``reg_error``
     - Metal2
     - x 672.0 to 747.8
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
     - x 1,629.1 to 1,645.4
   * - east
     - ``fab_valid``, ``fab_ready``, ``fab_data``, ``fab_keep``,
       ``fab_first``, ``fab_last``, ``fab_queue``, ``fab_marker``,
       ``fab_error``
     - Metal3
     - y 529.2 to 659.4

``make handoff-compare`` compares the ECO abstract and pin order with the
frozen ones. It fails on any change of pin order, and on any change to the
abstract other than the pin antenna areas. On the views of r11:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - ECO against frozen
   * - ``fcrx.pins``
     - equal, 420 signal pins
   * - ``fcrx.lef``, outline, pins, layers, obstructions
     - equal
   * - ``fcrx.lef``, pin antenna areas
     - differ on 408 pins (4,611 lines), because the ECO rerouted nets up to
       the pins

``make handoff-compare-release`` holds both sets to an earlier build's in the
same way. Against release 1.0 (the views of run r09), both release 1.1 sets
have equal pins and pin order and an equal abstract outside the antenna
areas, which differ on 295 pins for the frozen set and 403 for the ECO set,
because the layout was routed again.

Sign-off of the ECO database also compared its ports, pin shapes, pin order
and outline with the frozen DEF and found no change (r11).

Power
~~~~~

``VDD`` and ``VSS`` are vertical TopMetal1 straps, 2.2 um wide, one pair every
60 um across the core, with 46 ``VDD`` and 48 ``VSS`` pin shapes. They run the
core height, and the straps east of x = 2,553.20 um stop below the keep-out.
The SRAMs' ``VDD!`` and ``VDDARRAY!`` are joined to ``VDD`` inside the block.
The chip connects the straps from TopMetal2 stripes that cross them, with
TopVia2 where they meet.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Frozen (r11)
     - ECO (r11)
   * - Power on the workload, ``typ_1p20V_25C``
     - 84.6 mW
     - 87.0 mW
   * - Current on each rail at 1.20 V
     - 70 mA
     - 73 mA
   * - Static drop on ``VDD``
     - 0.720 mV (0.060%)
     - 0.757 mV (0.063%)
   * - Static drop on ``VSS``
     - 0.658 mV (0.055%)
     - 0.679 mV (0.057%)

The drops are measured from the TopMetal1 pins to the cells, with ideal
supplies along every pin shape. The static drop limit is 3% of 1.20 V
(36 mV) on each rail. The chip's drop above the pins adds to the block's, so
the limit is shared between the two levels. We take 0.5% (6 mV) for the
block and leave 2.5% (30 mV) for the chip, from its supplies to the block's
pins. The share is derived from the ECO figures:

* 0.757 mV measured with ideal pins (r11)
* the drop along a strap where the chip feeds it only near its ends, which the
  measurement leaves out. One strap carries 73 mA / 46 = 1.6 mA, and a
  uniformly loaded 2.2 um TopMetal1 strap of 1,743 um (16.6 ohm, from the
  specification, section IR budget) fed at both ends drops
  1.6 mA x 16.6 ohm / 8 = 3.3 mV at its middle
* together 4.1 mV, rounded up to 6 mV

Sign-off of the block alone holds it to the whole 3%, because it is judged
with ideal pins. The chip must hold its grid to the 2.5%.

Clocks and resets
~~~~~~~~~~~~~~~~~

The three clocks are mutually asynchronous. Every signal that crosses between
them goes through a synchronizer inside the block, so the chip needs no phase
relation between them. Port budgets count from the mean clock arrival at the
block's port registers, which the ECO moves. The table gives that mean as
sign-off measured it.

.. list-table::
   :header-rows: 1
   :widths: 14 12 30 11 11 11 11

   * - Clock port
     - Frequency
     - Ports timed to it
     - Frozen slow (r11)
     - ECO slow (r11)
     - Frozen fast (r11)
     - ECO fast (r11)
   * - ``clk_core``
     - 115 MHz
     - ``fab_*``, ``scan_en`` in the functional mode, chains 0 to 5
     - 2.019 ns
     - 2.075 ns
     - 0.887 ns
     - 0.896 ns
   * - ``clk_mac``
     - 106.25 MHz
     - ``mac0_*``, ``mac1_*``, chain 6
     - 2.041 ns
     - 2.065 ns
     - 0.868 ns
     - 0.875 ns
   * - ``clk_reg``
     - 50 MHz
     - ``reg_*``, chain 7
     - 2.009 ns
     - 2.019 ns
     - 0.855 ns
     - 0.857 ns

The ECO moves the ``clk_core`` mean later by 0.056 ns at the slow corner and
0.009 ns at the fast corner. The chip's tree must be balanced again to the
ECO figures, or its port paths timed again with the ECO views. Each timing
view also gives each tree's insertion delay as its ``min_clock_tree_path``
and ``max_clock_tree_path`` arcs.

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

Shift mode times the paths between the domains, because one clock drives all
three trees. The ECO's worst shift-mode hold between two trees is from
``u_rx_port1.u_fifo.g_entry[6].value[34]`` on ``clk_mac`` into the parser on
``clk_core``, with 0.103 ns of slack at the fast corner, and the frozen
database's is 0.127 ns (r11). The chip must therefore deliver the shift clock
to ``clk_core`` no more than 0.103 ns after ``clk_mac`` at the fast corner, or
time shift mode flat and mend the paths.

Port timing budgets
~~~~~~~~~~~~~~~~~~~

Every input is driven by ``sg13g2_buf_2`` and every output carries 20 fF in
the constraints. The minimum delay is 0 ns on all ports.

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

Each delay counts from the mean clock arrival in the table above, not from
the clock port. The chip must meet its side of each budget:

* An input must reach the block's pin no later than its input delay after the
  clock edge at the block's registers, and must not change before that edge.
* An output must be captured by the chip within its output delay, counted
  back from the next edge, and the chip's capture must tolerate a change
  right after the edge.
* The drivers of the chip must be no weaker than ``sg13g2_buf_2``, and the
  load on each output no more than 20 fF, or the block's side must be timed
  again with the chip's values.

The reset ports have no budget. Their assertion is bounded to 8 ns inside the
block, and their release is synchronized.

Crossings
~~~~~~~~~

Every crossing between the block's clocks lies inside the block. Sign-off
checks each of them against the entries below, which are those of the
release 1.7 to 1.9 RTLs (``signoff/fcrx_crossings.toml``), since releases
1.8 and 1.9 add no crossing. The databases of
releases 1.0 to 1.3 have the older entries of
``signoff/fcrx_crossings_13.toml``.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Kind
     - Start
     - Why it is safe
   * - reset, functional mode
     - ``rst_core_n``, ``rst_mac_n``, ``rst_reg_n``
     - asserted asynchronously, released through the reset synchronizer of
       its own domain
   * - reset, shift mode
     - ``rst_core_n``, ``rst_mac_n``, ``rst_reg_n``
     - the synchronizers pass the ports straight to the flops, and the
       tester holds them still while it shifts
   * - synchronizer
     - ``u_rx_port0.u_fifo.write_gray``, ``u_rx_port1.u_fifo.write_gray``,
       ``u_regs.request``, ``u_regs.core_ack``, ``u_regs.core_busy``,
       ``u_xlookup.sweep_busy``
     - Gray-coded FIFO write pointers, register handshake and status levels,
       each through a two-stage synchronizer
   * - carried reset
     - ``u_core_reset_sync.stage2``, ``u_regs.settle[0]``,
       ``u_mac_reset_sync.stage2``, ``u_rx_port0.u_core_reset_sync.stage2``,
       ``u_rx_port1.u_core_reset_sync.stage2``, ``u_reg_reset_sync.stage2``
     - asserted in the other domain at once and released there through
       that domain's own reset synchronizer
   * - qualified
     - ``u_rx_port0.u_fifo.g_entry[*].value``,
       ``u_rx_port1.u_fifo.g_entry[*].value``
     - the reader uses a word no earlier than two core edges after the
       first capture of the Gray pointer that announces it, and the
       ``set_max_delay`` from ``clk_mac`` to ``clk_core`` (8.0 ns, 7.0 ns in
       the grade) keeps the data path inside that. A MAC reset leaves the
       words in place and stops the reader at once. Only the core reset
       clears them, while the reader is itself in reset
   * - qualified
     - ``u_regs.hold_addr``, ``u_regs.hold_wdata``, ``u_regs.hold_write``
     - loaded only at the edge that raises the request and cleared only by
       the core reset. The core reads them at the start of an access after
       the synchronized request, which the register reset clears in the
       core at once
   * - qualified
     - ``u_regs.result_data``, ``u_regs.result_error``
     - written only while the acknowledge is low or at the edge that raises
       it, and cleared only by the register reset. The register side
       captures them only after the synchronized acknowledge

The chip must not retime any of these crossings. In a flat chip run these
flops keep their places, with no retiming, merging or duplication and no
logic added between the stages of a synchronizer, and the ``set_max_delay``
bounds and hold false paths between the block's clocks in ``fcrx_func.sdc``
stay in force. At the ports, the chip must not pass a reset through a flop
of another clock, and must drive and capture each data port on the clock that
the table above gives it.

Checks on the chip side
~~~~~~~~~~~~~~~~~~~~~~~

* Antennas at the pins. The abstract carries each pin's antenna areas from
  the block's wires (``ANTENNAPARTIALMETALAREA``,
  ``ANTENNAPARTIALCUTAREA``, ``ANTENNAGATEAREA``, ``ANTENNADIFFAREA``), and
  the ECO's differ from the frozen ones on 408 pins (r11). The chip's router
  must read the ECO abstract. The block's check found no antenna violation
  (r11), but it sees none of the chip's wires, so the nets into the
  block must also be checked in the merged chip GDS.
* Analog routing in the keep-out. The monitor's wires may use all layers
  inside the keep-out and TopMetal2 over the block. The block's Metal1 to
  Metal5 obstructions end at the keep-out's west and south edges, and its
  TopMetal1 straps east of x = 2,553.20 um end 1.64 um below it, so spacing
  there is seen only in the merged GDS. Wires on TopMetal2 over the block
  cross the TopMetal1 supply straps.
* The ECO's Liberty against the updated kit. The ECO views rest on copies of
  the installed kit that ``eco/kit_update.py`` writes to
  ``build/kit_update/``. They mark ``sg13g2_dlygate4sd1_1``,
  ``sg13g2_dlygate4sd2_1``, ``sg13g2_dlygate4sd3_1``, ``sg13g2_buf_1`` and
  ``sg13g2_inv_1`` as ``dont_use`` and raise the Metal1 to Metal5 capacitance
  of the extraction rules by 10%. Once the foundry's release is installed,
  the chip must compare its Liberty and extraction rules with these copies.
  If they differ, the ECO and its views must be made again
  (``make kit-update eco handoff-eco``).
* Shift clock skew between ``clk_mac`` and ``clk_core``, as given above.

Sign-off status
---------------

The release 1.9 database is signed off (run ``r20_link``). So is the low-power revision, whose hold cells are over the 2% of release 1.1 (2.24%, listed). The 133 MHz
grade is not: it passes every check but the general mutant draw of the
testbench, which ``signoff/pending`` lists as a fault of the command. Its draw
catches 25 of 30 mutants with release 1.3's five survivors, which the
command's proof leaves undecided. The lines below are from run r20, in the
working build whose inputs are those of commit 5440eea::

   SIGNOFF PASS fcrx_fix: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN fcrx_133 (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS fcrx_lp: 30 passed; not applicable: rebuilt, levels, faults, record

The earlier databases keep the sign-off of run r16, which is in their own
run records. Only the views of the signed-off databases are for tape-out.
The others are for floorplan and integration work.
