Floorplan and power grid
========================

``acq`` is a 3:2 rectangle with its ten SRAMs in a ring around one
interior. Three SRAMs stand along the north edge and three along the south
edge, capture and grid3 stand turned on the west and east edges, and the two
FFT banks stand side by side in the interior. Every SRAM faces the interior
with the ports that it uses, so the logic forms one region and no signal
has to cross an SRAM. The floorplan is built by ``flow/floorplan.tcl``, the
power grid by ``flow/pdn.tcl`` and the placement by ``flow/place.tcl``, with
the fences closed by ``flow/fences.tcl`` and the clock gates placed by
``flow/clock_gates.tcl``. ``scripts/check_floorplan.tcl`` holds the placed
database to the rules on this page.

The figures below come from the floorplan stage's report
(``reports/2_floorplan.rpt``) on the current synthesized netlist. The
scripts derive them again from every new netlist.

Outline
-------

Utilization is the standard-cell area after scan replacement, taps
included and fill and decap excluded, over the placeable area. The
placeable area is the core less the keep-out and less every SRAM grown by
its 20 um halo, as far as the halo lies inside the core. The target is 46%.

The flops are replaced by their scan variants before the outline is sized,
since ``scan_replace`` takes the variants with both outputs (``sdfrbp_1``
for ``dfrtp_1``, ``sedfxbp_1`` for ``edfxtp_1``). The die is a whole number
of 2.72 um rows high and 1.5 times as wide, and the core is the die less
10 um on every side, moved inward to the site grid. For each die height the
SRAMs are placed as described below and the placeable area is measured, and
the taps are taken as 1.64% of it (one ``tapvpwrvgnd_1`` of 1.25 um2 every
28 um of row at the checkerboard distance of 14 um). The height whose
utilization is nearest 46% is used, which is 619 rows for the current
netlist.

=============================  =========================  =====================
Quantity                       Value                      Source
=============================  =========================  =====================
cells after scan replacement   500,764 um2                netlist
taps                           18,489 um2                 1.64% of the
                                                          placeable area
placeable area                 1,127,354 um2              core, halos, keep-out
utilization                    46.06%                     (cells + taps) /
                                                          placeable area
die                            2,525.52 x 1,683.68 um     619 rows, 3:2
core                           (10.12, 10.88) to          die less 10 um, on
                               (2,515.28, 1,672.80) um    the site grid
=============================  =========================  =====================

The die area is 4,252,168 um2. The locked goal allows the outlines of 618
to 620 rows (4,238,000 to 4,266,000 um2), because the exact overlap of the
halos can move the nearest height by a row.

SRAM ring
---------

Only the two banks use both SRAM ports. Every other SRAM uses port 0 alone,
whose data pins lie on one long edge and whose address, select and clock
pins lie at the near end of the short edge beside it. Those eight SRAMs
stand against the core's edges with port 0 towards the interior, and their
unused port 1 pins face the 10 um margin of the die, where their tie-offs
are routed.

================  ==============================  =========================  ===========================
Place             SRAMs                           Orientation                Faces the interior with
================  ==============================  =========================  ===========================
north row         grid0, grid1, grid2, from the   grid0 MY, grid1 and        port 0 (bottom edge)
                  core's west edge                grid2 R0
south row         spectrum, replica A,            MX                         port 0 (top edge)
                  replica B, from x = 290 um
west column       capture                         MYR90, control end north   port 0 (east edge)
east column       grid3                           MXR90                      port 0 (west edge)
interior          bank0, bank1                    R0                         port 0 writes (bottom
                                                                             edge) and port 1 reads
                                                                             (top edge)
================  ==============================  =========================  ===========================

The utilization figure counts a halo of 20 um round every SRAM, but the
rows stop 10 um from each SRAM, so that the logic stands nearer the SRAM
pins (the global route overflowed by 144,128 with rows 20 um away and by
94,339 with rows 10 um away, runs ``groute-23`` and ``groute-27``). A 40 um
gap between two SRAMs of a row then holds a strip of rows 20 um wide,
which is wide enough for the checkerboard taps at 14 um. Narrower strips
are removed. grid0 is
mirrored so that its control end faces the gap to grid1 and not the core's
west edge, where only the die margin would reach it.

=========  ======  ===========================  ===========================
SRAM       Orient  Lower left (um)              Upper right (um)
=========  ======  ===========================  ===========================
grid0      MY      (10.12, 1,254.06)            (693.22, 1,670.60)
grid1      R0      (733.22, 1,254.06)           (1,416.32, 1,670.60)
grid2      R0      (1,456.32, 1,254.06)         (2,139.42, 1,670.60)
capture    MYR90   (10.12, 493.18)              (426.66, 1,176.28)
grid3      MXR90   (2,098.74, 475.68)           (2,515.28, 1,158.78)
bank0      R0      (762.92, 672.80)             (1,242.70, 1,070.30)
bank1      R0      (1,282.70, 672.80)           (1,762.48, 1,070.30)
spectrum   MX      (290.00, 12.06)              (973.10, 428.60)
replica A  MX      (1,013.10, 12.06)            (1,696.20, 428.60)
replica B  MX      (1,736.20, 12.06)            (2,419.30, 428.60)
=========  ======  ===========================  ===========================

Capture and grid3 stand against the west and east edges, so they are
turned by 90 degrees to bring the long edge with port 0 towards the
interior. Capture stands flush with the core's west edge and at least 60 um above the south row.
The slot between capture and the spectrum SRAM is the only way from the
strip above the keep-out to the interior, and it carries the sample nets
and the end pins of both SRAMs. grid3 stands flush with the core's east
edge at the bottom of its column, 40 um above the south row, so that the
neck between grid2 and grid3 is as high as it can be. Both are then moved
up to the first position at which their met5 supply pieces clear the
chip-pitch straps (see `Power grid`_). Capture moves by 4.58 um and grid3 by
7.08 um, which leaves a slot of 64.58 um under capture and a neck
95.28 um high and 40.68 um long.

The top edges of the north row, the south row and the banks lie 0.8 um
above a multiple of the global router's 6.9 um tiles, because other offsets
left the SRAMs' pins in overflowing tiles. The north row therefore stands
2.20 um below the core's top edge and the south row 1.18 um above its
bottom edge, both within their halos. The turned SRAMs are placed by the
met5 rule instead.

Interior
--------

The interior is the rectangle inside the ring's halos, from x = 446.66 to
2,078.74 um and from y = 448.60 to 1,234.06 um (1,632 by 785 um). The
netlist is flat, and the placer is given no region inside the interior.
Since every SRAM port in use faces it, the logic follows the data
flow:

* the sample input registers in the strip above the keep-out, and the
  capture write logic beside capture's east face, where the NCO also reads
  capture
* the FFT datapath around the banks, each read register beside the port 1
  pins that it reads and each write register beside the port 0 pins that
  it writes
* the spectral multiplier and the fused first inverse stage between the
  south row and the banks' write edges
* the combiner between the banks' read edges and the north row, reaching
  grid3 on the east
* the registers, the core side of the APB bridge and the SRAM windows in
  the interior's east part

Banks' island
~~~~~~~~~~~~~

bank0 and bank1 stand upright side by side, 40 um apart. Their halos cover
the gap, so it holds no row and carries wires only. The pair is centred
across the interior, which leaves 296.26 um between each bank's halo and
the interior's side. Vertically, the free height of the interior (its
height less the island with its halos, 347.96 um) is shared out with 80%
below the island, and the banks' top edge then moves to the nearest tile
line. This puts 280.10 um below the island's halo and 67.86 um above it.
Of the shares tried in global-route trials (35, 50, 58 and 80%), of the
island at either end of the interior and of the banks turned with their
write edges facing one logic column, this one left the least overflow
(run ``groute-29``, ``runs/ring-2.rst``). The share can be set by
``BANK_SHARE`` for a trial.

APB corner
----------

The corner east of grid2 and above grid3 joins the interior only through
the neck between grid2's bottom edge and grid3's top edge. It is the
exclusive fence ``apb_corner``, from (2,159.42, 1,178.78) to
(2,515.28, 1,672.80) um, between the halos of both SRAMs and the core's
corner. Its cells stay in it, and every other cell stays out.

The fence holds the APB end of the bridge: every register of ``u_apb`` and
``u_apb_reset`` that is clocked by ``apb_pclk``, and every other cell of
them that drives no ``core_clk`` register directly. Cells whose outputs
reach only these cells, the APB pins and the pins of scan chain 7 join it
as well (see `Placement`_). The registers, the core side of the bridge and
the SRAM windows stand in the interior.

Every net with pins both in the fence and outside it runs through the neck.
``flow/place.tcl`` counts these nets on the placed design, taking the east
pins as inside, and writes the count to the placement report as ``nets
through the neck``. The count must stay below 120.

Sample strip
------------

The strip above the keep-out is the exclusive fence ``sample_strip``, from
(10.12, 250.00) to (270.00, 473.18) um, between the keep-out, the spectrum
SRAM's halo and capture's halo. It holds the 25 sample input registers,
which are the registers that ``sample_valid`` and ``sample_data`` drive,
and the cells whose outputs reach only them and the sample pins.
``flow/floorplan.tcl`` stops with an error if a sample pin drives anything
but a register. The capture write logic stands beside capture's east face,
and the strip reaches it through the slot under capture.

Pins
----

Pins lie on met3 on the west and east edges and on met2 on the north edge.
Each group is spread evenly over its span in the order listed, and the
south edge carries no pin.

.. list-table::
   :header-rows: 1
   :widths: 10 55 35

   * - Edge
     - Pins, in order
     - Span (um)
   * - west
     - ``core_clk``, ``core_rst_n``, ``sample_valid``, ``sample_data[0]``
       to ``sample_data[23]``
     - y 250.00 to 473.18, the sample strip
   * - north
     - ``irq``, ``report_valid``, ``report_ready``, ``report_data[0]`` to
       ``report_data[47]``
     - x 1,416.32 to 1,456.32, the gap between grid1 and grid2
   * - east
     - ``scan_en``, ``scan_mode``, ``scan_in[0]`` to ``scan_in[7]``,
       ``scan_out[0]`` to ``scan_out[7]``, ``apb_pclk``, ``apb_presetn``,
       ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pready``,
       ``apb_pslverr``, then ``apb_paddr``, ``apb_pwdata`` and
       ``apb_prdata``, each from bit 0
     - y 1,178.78 to 1,672.80, the APB corner

Keep-out
--------

The keep-out is the square of 250 by 250 um at the die's south-west corner.
It has routing obstructions on met1 to met4, no rows and a hard placement
blockage, so neither cells, signal wires, met1 rails nor met4 straps enter
it. Only the met5 supply straps cross it.

The strip between the keep-out and the spectrum SRAM's halo (x from 250 to
270 um, up to y = 250 um) has no rows and a hard placement blockage too.
With the halo beside it, it leaves a path 40 um wide and free of cells from
the south edge to the sample strip. That is the route of the sample bus in
the ECO revision, which moves the sample pins to the south edge east of the
keep-out.

The floorplan only removes the rows there. Both placement blockages are
added after global placement, because the placer counts a placement
blockage's area against every fence, wherever the blockage lies, and the
sample strip's fence then diverged (GPL-0307). With no rows there, no cell
is placed there in the meantime.

Power grid
----------

The supply nets are ``VDD`` and ``VSS``, as the platform names them.

=====  ===========  =======  =========  ===================================
Layer  Direction    Width    Pitch      Use
=====  ===========  =======  =========  ===================================
met1   east-west    0.48 um  2.72 um    rails along the rows
met4   north-south  1.6 um   27.14 um   straps between the SRAMs, none over
                                        the SRAMs or the keep-out
met5   east-west    1.6 um   27.2 um    straps at the chip grid's pitch from
                                        the west to the east edge of the
                                        die, the block's supply pins
=====  ===========  =======  =========  ===================================

The met5 straps of the two nets alternate every 13.6 um, starting with
``VSS`` 13.6 um above the core's bottom edge, so each net has a strap every
27.2 um. They run over the SRAMs and the keep-out and end on the die's west
and east edges, where the chip grid continues. The supply pins ``vccd1``
and ``vssd1`` of every SRAM are met4 bands along its two short edges. On an
upright SRAM they run north to south, and they are joined by vias to every
met5 strap of their net that crosses them.

On a turned SRAM the bands run east to west, beside the met5 straps. A met4
strap would short the outer band to the inner one, and a met5 strap would
land on a band only by chance. Each band of a turned SRAM therefore gets a
met5 piece of its own width, joined to it by vias every 10 um along its
length and carried 80 um into the interior, where it takes a via to every
met4 strap of its net that it crosses. The power grid stage stops unless
every turned SRAM has four pieces. For the pieces to be legal, the
floorplan places capture and grid3 at the first position, in steps of
0.01 um upwards, where each piece clears every met5 strap of the other net by
the 1.6 um spacing of met5, and either merges with a strap of its own net
or clears it as well. ``check_power_grid`` must find every shape of both
nets connected.

Static drop
~~~~~~~~~~~

The straps are fed only at their west and east ends. A strap of length L
and width W, fed at both ends and loaded evenly with a current I, drops
I R / 8 at its middle, where R = 0.0285 ohm/sq x L / W on met5. A strap
across the die (2,525.52 um by 1.6 um) has 45.0 ohm. A met4 strap feeds
every rail each 27 um, so the rails add little to the drop. The limit is
2% of 1.8 V (36 mV) on each rail, counting 6 mW for each SRAM, and the
figure is the static IR check of sign-off at the power of the sustained
workload.

Placement
---------

``flow/place.tcl`` places the standard cells in these steps:

1. Taps (``tapvpwrvgnd_1``) every 14 um, in a checkerboard.
2. One tie cell for each load of a constant, placed 5 um from it, instead
   of the few tie cells that synthesis shares between the SRAM pins all
   round the ring. ``conb_1`` keeps one free site on each side, because a
   tie cell that abuts some cells breaks the npc.2 rule.
3. Timing-driven global placement at a target density of 0.69. The
   placer keeps none of the buffers of its own timing repair, since those
   of its second pass came at an overflow of 0.19, on wires that the spread
   had not yet shortened, and added 18.8% of area (run ``place-14``).
4. The placement blockages of the keep-out and the ECO strip. The placer
   counts a blockage's area against every fence wherever it lies, so they
   are added only now (GPL-0307 before, run ``ring-1``).
5. Every clock gate moved to the centre of the registers that it clocks.
   The placer puts a gate beside the logic of its enable, which can be far
   from its registers, and its gated clock would then run ahead of the
   tree.
6. Scan stitching, by location (see `Scan chains`_).
7. A ``buf_4`` at every port, electrical repair, legalization and
   ``optimize_mirroring``.

Legalization (``legalize`` in ``flow/fences.tcl``) runs twice. The
detailed placer crashes when a tie cell's padding meets a fence, so the
first pass keeps the fences and drops the padding, and the second lifts
the fences, blocks their areas, holds every cell but the tie cells outside
them, and places those tie cells again with one free site on each side.
Both passes allow 600 um of vertical displacement, because the report's
port buffers and the tie cells of the north row's port 1 start at pins
over 400 um from the nearest row.

After every step that adds cells, ``flow/fences.tcl`` closes the two fences
again, and the clock tree stage does the same before each legalization,
because a new cell belongs to no fence and legalization would move it out.
The closure takes every unfenced combinational cell within three nets of a
fence, through nets of at most 64 pins, and then drops every candidate with
an output that reaches a cell or a port outside the fence, or whose inputs
all come from outside, until none is left. Tie cells never join a fence.
The fence's own ports are the sample pins for ``sample_strip``, and the APB
pins with ``scan_in[7]`` and ``scan_out[7]`` for ``apb_corner``.

Scan chains
-----------

``flow/scan.tcl`` stitches the scan flops after the timing-driven global
placement, by location. The 3,545 flops of ``core_clk`` are cut by count
into seven regions along the longer side of their spread, and each region
is walked in bands, in whichever direction and number of bands gives the
shortest chain. The 89 flops of ``apb_pclk`` form chain 7. A chain ends at
the end of its walk nearer its ``scan_out`` pin, and never on the first
stage of a synchronizer. Every scan enable is on ``scan_en``, and the
order is written to ``scan_chains.txt`` beside the database for the shift
simulation.

=====  ==========  ======
Chain  Clock       Flops
=====  ==========  ======
0-2    core_clk    507
3-6    core_clk    506
7      apb_pclk    89
=====  ==========  ======

Clock tree
----------

``flow/cts.tcl`` builds one tree for each clock with ``clkbuf_4``,
``clkbuf_8`` and ``clkbuf_16`` on met3 and met4. The tree builder gives the
SRAMs and the clock gates a coarse tree of their own, so the SRAM clock
pins are taken off ``core_clk`` before the tree is built and each is hung
afterwards, through a ``clkbuf_8`` at the pin, on the nearest leaf buffer
of the flops. A ``clkbuf_16`` beside each clock pin drives the wire to the
root. Registers more than 150 um from the driver of their clock net get a
``clkbuf_8`` for each group within 100 um, and these buffers share a
``clkbuf_16`` beside the driver. The builder balances gated against free
branches only coarsely, so delay cells (``clkdlybuf4s*`` and small clock
buffers) are put ahead of every subtree that arrives more than 0.35 ns
before the latest sink, in rounds, until none is left. The SDC is then read
again with propagated clocks, so that the port budgets follow the tree, and
setup and hold are repaired at both corners.

``scripts/clock_skew.tcl`` measures the skew of ``core_clk`` on the routed
database with extracted parasitics, at one corner and mode a session, and
fails over 0.6 ns.

Global route
------------

Signals are routed on met1 to met4 and clock nets on met3 and met4. The
global route leaves part of each layer's tracks unused, as set in
``flow/groute.tcl``.

=====  ========
Layer  Derating
=====  ========
met1   0.15
met2   0.05
met3   0.15
met4   0
=====  ========

These are the values with which the first floorplan's global route ended
with 246 of overflow (run ``route-2``). On the ring, 0.30 / 0.20 / 0.15 /
0.05 and lower values alike overflowed by tens of thousands, and 0.50 /
0.35 / 0.10 / 0.10, nearer what the detailed router can realize on met1
and met2, by 173,718 against 71,059 on the same tree
(``runs/ring-2.rst``). The interior is full almost everywhere, so the
derating is not what limits the route there.

Antennas and detailed route
---------------------------

Antenna repair follows the global route, with diodes at the gates and
jumpers to higher layers. Its legalization reaches 230 um sideways and
272 um up or down, and a diode for a pin along an SRAM's far edge can
start farther than that from any row.
The stage then legalizes such diodes with the flow's own reach and removes
each one that lands more than 20 um from its pin, since it protects
nothing there.

The detailed router stops after its first iteration. On the ring the
global route overflows, and the first iteration leaves about 420,000
violations (run ``route-5``), so further iterations would take hours each
without converging.

ECO revision
------------

The ECO moves the 25 sample pins to the south edge, onto met2 tracks
between x = 255 and 285 um. These are 5 um in from the keep-out's east
edge and from the spectrum SRAM's west edge, and spread evenly, in the
order ``sample_valid``, ``sample_data[0]`` to ``sample_data[23]``. The
input buffers and the sample registers stay in the sample strip, so each
port net runs about 300 um up the strip east of the keep-out. A diode
beside each load of those nets keeps them within the antenna ratio, and
no other cell is added, moved or resized.

First floorplan
---------------

The first floorplan put capture, bank0, bank1 and grid3 in a middle row
across the whole core, between two channels about 205 um high. Its route,
run ``route-2``, could not be closed. Every signal between the channels
crossed the middle row in 40 um passages (336 crossings in its placement),
and the detailed route ended with 17,051 short markers, 13,079 of them on
met1, because the channels lacked horizontal tracks. The rotation of the
spectral multiplier, which the placer had split over the middle row, failed
setup by 4.483 ns. The ring replaced it.
