Floorplan and power grid
========================

``acq`` is a 3:2 rectangle with its ten SRAMs in three rows running east to
west. The data of a hypothesis flow from the capture SRAM and the south row
(spectrum and replicas) through the lower channel into the FFT banks of the
middle row, through the banks and the upper channel into the grids of the
north row, and from the grids to the report port on the north edge.
Standard cells fill the two channels between the rows and the room east of
the north row. The floorplan is built by ``flow/floorplan.tcl``, the power
grid by ``flow/pdn.tcl`` and the placement by ``flow/place.tcl``.
``scripts/check_floorplan.tcl`` holds the placed database to the rules on
this page.

The figures below are those of the current synthesized netlist. The scripts
derive them again from every new netlist.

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
placeable area follows from the SRAM rows below, and the taps are taken as
1.64% of it (one ``tapvpwrvgnd_1`` of 1.25 um2 every 28 um of row at the
checkerboard distance of 14 um). The height whose utilization is nearest
46% is used.

=============================  =========================  =====================
Quantity                       Value                      Source
=============================  =========================  =====================
cells after scan replacement   503,231 um2                netlist
taps                           19,116 um2                 placed by tapcell
                                                          (18,665 estimated)
placeable area                 1,138,132 um2              core, halos, keep-out
utilization                    45.90%                     (cells + taps) /
                                                          placeable area
die                            2,533.68 x 1,689.12 um     621 rows, 3:2
core                           (10.12, 10.88) to          die less 10 um, on
                               (2,523.56, 1,678.24) um    the site grid
=============================  =========================  =====================

The middle row needs a core at least 2,445.76 um wide (two 512x32 SRAMs of
683.10 um, two 256x32 SRAMs of 479.78 um and three gaps of 40 um), which
46% gives from about 435,000 um2 of cells. Below that the SRAM rows must be
redesigned, for example with the banks turned by 90 degrees, while the
outline stays what 46% gives. ``flow/floorplan.tcl`` stops with an error
in that case.

SRAM rows
---------

Every SRAM keeps a halo of 20 um with no rows. The gaps between the SRAMs
of a row are 40 um, so the halos on both sides meet and a gap holds no row,
which would be too narrow for a tap. The gaps carry wires only.

======  ==================================  ==================  ==========================
Row     SRAMs, west to east                 Orientation         Position
======  ==================================  ==================  ==========================
north   grid0, grid1, grid2                 R0                  from the core's west edge,
                                                                at the core's top edge
middle  capture, bank0, bank1, grid3        R0, grid3 MX        from the core's west edge,
                                                                top edges aligned
south   spectrum, replica A, replica B      MX                  from x = 290 um, at the
                                                                core's bottom edge
======  ==================================  ==================  ==========================

Port 0 of every SRAM faces a channel. In R0 its pins lie on the bottom
edge, so the grids of the north row are read and written from the upper
channel, and the capture SRAM and the banks are written from the lower
channel. The banks' port 1 pins (the butterfly reads) lie on their top edge
and face the upper channel. grid3 is mirrored so that its port 0 faces the
upper channel with the combiner and the tracker, and the south row is
mirrored so that the spectrum and replica ports face the lower channel with
the spectral multiplier. The west pins of capture and the unused port 1
pins of the outer rows are reached through the 10 um margin of the die.

Each SRAM's top edge lies 0.8 um above a multiple of the global router's
6.9 um tiles, because other offsets left the SRAM's pins in overflowing
tiles. The north row therefore stands up to 6.9 um below the core's top
edge (0.74 um here) and the south row 1.18 um above its bottom edge, both
within their halos.

=========  ======  ===========================  ===========================
SRAM       Orient  Lower left (um)              Upper right (um)
=========  ======  ===========================  ===========================
grid0      R0      (10.12, 1,260.96)            (693.22, 1,677.50)
grid1      R0      (733.22, 1,260.96)           (1,416.32, 1,677.50)
grid2      R0      (1,456.32, 1,260.96)         (2,139.42, 1,677.50)
capture    R0      (10.12, 639.96)              (693.22, 1,056.50)
bank0      R0      (733.22, 659.00)             (1,213.00, 1,056.50)
bank1      R0      (1,253.00, 659.00)           (1,732.78, 1,056.50)
grid3      MX      (1,772.78, 639.96)           (2,455.88, 1,056.50)
spectrum   MX      (290.00, 12.06)              (973.10, 428.60)
replica A  MX      (1,013.10, 12.06)            (1,696.20, 428.60)
replica B  MX      (1,736.20, 12.06)            (2,419.30, 428.60)
=========  ======  ===========================  ===========================

Channels
--------

The lower channel holds the sample input registers, the capture write, the
NCO, the spectral multiplier with the fused first inverse stage, the
spectrum copy and the write side of the FFT. The upper channel holds the
read side and datapath of the FFT, the twiddle table, the combiner and the
tracker, and it continues into the room east of the north row. The height of the
channels is set by their wires rather than their cells. With the tree of
run ``cts-1`` in a lower channel of 246 um and an upper one of 170 um, up
to 592 and 567 nets crossed a vertical cut through them, against about 710
and 490 tracks after derating, and the upper channel's wires spilled over
the north row (``runs/congestion-3.rst``). The two channels therefore have
the same height: 211 um below the middle row and 204 um above it, between
the SRAM edges. In run ``place-5`` the upper channel's rows are then 0.58
full, the lower channel's 0.50 and the room east of the north row 0.34.
The middle row stands where that share puts it, moved to the nearest tile
line. It ends 67.68 um short of the core's east edge, and the rows east of
grid3's halo join the two channels at the APB end. Every row under a halo and every row narrower than 14 um is removed.

The netlist is flat, so the placer knows no units and would cut a
datapath wherever its spreading put it. ``flow/channels.tcl`` therefore
gives each cell a channel after a first placement. Registers take their
unit's channel by name, SRAM pins and ports the channel that they face,
and the other cells the side of the registers that their outputs reach,
after which each cell moves to the side where more of its nets have pins.
Cells on the wrong side move to the same x in their channel, and the
timing-driven placement starts from there.

Signals between the channels
----------------------------

The middle row has no routing capacity on met1 to met4, so every signal
between the channels crosses it in a passage: the three 40 um gaps and the
strip east of grid3. The global router does not detour a wire hundreds of
microns sideways to a gap by itself, and leaves it over the SRAMs instead.
``flow/crossings.tcl`` therefore cuts every net with pins in both channels
by two buffers, one at each end of a passage and in one column, so that
the wire between them is a straight two-pin net down the passage that
repair leaves alone. A net takes the passage with the least sideways wire
for both of its halves that has room. A passage carries met2 tracks at
0.46 um and met4 tracks at 0.92 um. The global route derates met2 by 5%
and met4 not at all, since met4 carries no cell pin and the gaps hold no
cell (met1 and met3 by 15%). With these values a passage carries about 3.2
tracks a micron, less 3 um next to each SRAM edge, where the SRAMs'
obstructions reach into the first tile. A gap gives crossings 80% of its
tracks, since the side pins of the middle row need the rest. The strip
east of grid3 holds rows, and its cells' pins and wires take tracks there,
so it gives crossings half of its own. Repair and the tree builder put
buffers over the middle row too, and ``flow/settle.tcl`` moves each such
cell to the channel where more of its nets' pins lie before it is
legalized, so that repair makes no new crossing.

=====================  ======================  =========  ===========================
Passage                x (um)                  Crossings  Of them in run ``place-10``
=====================  ======================  =========  ===========================
capture to bank0       693.22 to 733.22        85         79
bank0 to bank1         1,213.00 to 1,253.00    85         85
bank1 to grid3         1,732.78 to 1,772.78    85         85
east of grid3          2,455.88 to 2,523.56    97         84
=====================  ======================  =========  ===========================

The FFT write-back, the banks' port 1 address bits on their bottom edges,
the host accesses of the capture and replica SRAMs, the combiner's lags,
the scan enable and the settings from the registers cross. The spectrum
copy reads the banks on port 0, beside the spectrum SRAM, so that it does
not cross. With the platform's 20% derating on every layer the global
route overflowed over the middle row by 11,152 (run ``groute-12``). With
the derating above and these shares it overflows by 194, with none over
the middle row (run ``groute-16``, ``runs/congestion-4.rst``). The
rotation of the spectral multiplier is still split over the middle row by
the timing-driven placement, and its paths cross up to three times.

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

Each clock gate is placed at the centre of the registers that it clocks
after the timing-driven placement, so that no gated clock crosses the
middle row ahead of its tree. ``flow/cts.tcl`` builds one tree for each
clock with ``clkbuf_4``, ``clkbuf_8`` and ``clkbuf_16`` on met3 and met4. The tree builder gives
the SRAMs and the clock gates a coarse tree of their own, so the SRAM clock
pins are taken off ``core_clk`` before the tree is built and each is hung
afterwards, through a ``clkbuf_8`` at the pin, on the nearest leaf buffer
of the flops. A ``clkbuf_16`` beside each clock pin drives the wire to the
root, and registers more than 150 um from their leaf buffer get a buffer
of their own. The builder balances gated against free branches coarsely
(1.9 ns of skew at the slow corner), so delay cells (``clkdlybuf4s*`` and
small clock buffers) are put ahead of every subtree that arrives more than
0.35 ns before the latest sink, in rounds, until none is left. The SDC is
then read again with propagated clocks, so that the port budgets follow the
tree, and setup and hold are repaired at both corners.

=============================  ======================  =====================
Figure, run ``cts-1``          ss_100C_1v60            ff_n40C_1v95
=============================  ======================  =====================
core_clk insertion             5.31 to 5.69 ns         2.05 to 2.27 ns
core_clk skew, SRAMs included  0.379 ns                0.213 ns
apb_pclk skew                  0.495 ns                0.187 ns
setup WNS, placed              +0.097 ns               +4.564 ns
hold WNS, placed               +0.304 ns               +0.042 ns
=============================  ======================  =====================

The figures are read on placement parasitics. ``scripts/clock_skew.tcl``
measures the skew of ``core_clk`` on the routed database with extracted
parasitics, at one corner and mode a session, and fails over 0.6 ns.

Keep-out
--------

The keep-out is the square of 250 by 250 um at the die's south-west corner.
It has a hard placement blockage, routing obstructions on met1 to met4 and
no rows, so neither cells, met1 rails nor met4 straps enter it. Only the
met5 supply straps cross it.

The strip between the keep-out and the spectrum SRAM's halo (x from 250 to
270 um, up to y = 250 um) has a hard placement blockage and no rows either.
With the halo beside it, it leaves a channel 40 um wide and free of cells
from the south edge to the lower channel, where the sample input registers
sit. That is the route of the sample bus in the ECO revision, which moves
the sample pins to the south edge east of the keep-out.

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
     - y 448.60 to 626.86, the lower channel
   * - north
     - ``irq``, ``report_valid``, ``report_ready``, ``report_data[0]`` to
       ``report_data[47]``
     - x 2,159.42 to 2,519.42, east of the north row
   * - east
     - ``scan_en``, ``scan_mode``, ``scan_in[0]`` to ``scan_in[7]``,
       ``scan_out[0]`` to ``scan_out[7]``
     - y 448.60 to 626.86, the lower channel
   * - east
     - ``apb_pclk``, ``apb_presetn``, ``apb_psel``, ``apb_penable``,
       ``apb_pwrite``, ``apb_pready``, ``apb_pslverr``, then ``apb_paddr``,
       ``apb_pwdata`` and ``apb_prdata``, each from bit 0
     - y 1,083.40 to 1,675.52, the upper channel and the room east of the
       north row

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

The met5 straps run over the SRAMs and the keep-out and end on the die's
west and east edges, where the chip grid continues. Each SRAM's supply
pins ``vccd1`` and ``vssd1`` are met4 rings, joined by vias to every met5
strap that crosses their west and east sides. ``check_power_grid`` finds
every shape of both nets connected.

Static drop
~~~~~~~~~~~

The straps are fed only at their west and east ends. A strap of length L
and width W, fed at both ends and loaded evenly with a current I, drops
I R / 8 at its middle, where R = 0.0285 ohm/sq x L / W on met5.

==============================================  ============
Quantity                                        Value
==============================================  ============
straps of each net                              62
strap resistance, 2,529.60 um / 1.6 um          45.1 ohm
SRAMs, 10 x 6 mW                                60 mW
standard cells, estimate (below)                361 mW
current of each rail                            234 mA
current of each strap                           3.8 mA
drop at the middle of a strap                   21 mV (1.2%)
==============================================  ============

The standard cells are taken at 361 mW, the figure that OpenSTA gives at
the typical corner on the placed design with its default activity (0.1 at
the inputs, propagated through the logic) and ideal clocks. That is an upper bound until
the activity of the sustained workload is known. The met1 rails and met4
straps add less than 0.1 mV, because a met4 strap feeds every rail each
27 um. The drop of each rail is within the specification's 2% (36 mV). The
sign-off figure is taken at the power of the sustained workload.
