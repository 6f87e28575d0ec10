Floorplan and power grid
========================

``acq`` is a 3:2 rectangle with its ten SRAMs in three rows. Three SRAMs
stand along the north edge, three along the south edge, and capture, the
two FFT banks and grid3 form a middle row between them. The logic stands
in the two channels between the rows, in the corner east of the north row
and in the strip above the keep-out. Every SRAM faces a channel with the
ports that it uses, and a signal between the channels crosses the middle
row in one of its three passages. The floorplan is built by
``flow/floorplan.tcl``, the power grid by ``flow/pdn.tcl`` and the
placement by ``flow/place.tcl``, with the sample strip's fence closed by
``flow/fences.tcl`` and the clock gates placed by
``flow/clock_gates.tcl``. ``scripts/check_floorplan.tcl`` holds the placed
database to the rules on this page.

The figures below come from the floorplan stage's report
(``reports/2_floorplan.rpt``) on the chosen netlist (run ``place-50``). The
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
utilization is nearest 46% is used.

=============================  =========================  =====================
Quantity                       Value                      Source
=============================  =========================  =====================
cells after scan replacement   420,601 um2                netlist
taps                           15,604 um2                 1.64% of the
                                                          placeable area
placeable area                 951,482 um2                core, halos, keep-out
utilization                    45.84%                     (cells + taps) /
                                                          placeable area
die                            2,476.56 x 1,651.04 um     607 rows, 3:2
core                           (10.12, 10.88) to          die less 10 um, on
                               (2,466.52, 1,640.16) um    the site grid
=============================  =========================  =====================

The limits hold no outline goal until the netlist is frozen, and the
floorplan report says so. Until then the die follows from the 46% rule
alone. Once a goal stands in the limits, the floorplan stage stops when
the die falls outside it.

SRAM rows
---------

Only the two banks use both SRAM ports. Every other SRAM uses port 0 alone,
whose data pins lie on one long edge and whose address, select and clock
pins lie at the near end of the short edge beside it. The north and south
rows stand against the core's edges with port 0 towards their channel, and
their unused port 1 pins face the 10 um margin of the die, where their
tie-offs are routed.

================  ==============================  =========================  ===========================
Row               SRAMs                           Orientation                Port in use faces
================  ==============================  =========================  ===========================
north             grid0, grid1, grid2, from the   grid0 MY, grid1 and        the north channel (port 0,
                  core's west edge, 40 um apart   grid2 R0                   bottom edge)
middle            capture, bank0, bank1, grid3    capture MY, banks R0,      banks: reads (port 1) north,
                                                  grid3 MX                   writes (port 0) south;
                                                                             capture south, grid3 north
south             spectrum, replica A,            MX                         the south channel (port 0,
                  replica B, from x = 290 um                                 top edge)
================  ==============================  =========================  ===========================

grid0 is mirrored so that its control end faces the gap to grid1 and not
the core's west edge. Capture is mirrored for the same reason and faces
the first passage with its control end, and every bank's control end faces
the passage to its west. grid3 is flipped so that its port 0 faces north,
where the combiner stands.

The south row's gaps are 40 um where the core is wide enough for three
SRAMs from x = 290 um, and shrink evenly otherwise. The middle row is
flush with the core's west and east edges, and the width that its four
SRAMs leave is split into three equal passages. Its top edge lies where
the height between the rows is shared equally between the two channels.
The top edges of every row lie 0.8 um above a multiple of the global
router's 6.9 um tiles, because other offsets left the SRAMs' pins in
overflowing tiles.

=========  ======  ===========================  ===========================
SRAM       Orient  Lower left (um)              Upper right (um)
=========  ======  ===========================  ===========================
grid0      MY      (10.12, 1,219.56)            (693.22, 1,636.10)
grid1      R0      (733.22, 1,219.56)           (1,416.32, 1,636.10)
grid2      R0      (1,456.32, 1,219.56)         (2,139.42, 1,636.10)
capture    MY      (10.12, 619.26)              (693.22, 1,035.80)
bank0      R0      (736.46, 638.30)             (1,216.24, 1,035.80)
bank1      R0      (1,259.48, 638.30)           (1,739.26, 1,035.80)
grid3      MX      (1,783.42, 619.26)           (2,466.52, 1,035.80)
spectrum   MX      (290.00, 12.06)              (973.10, 428.60)
replica A  MX      (1,013.10, 12.06)            (1,696.20, 428.60)
replica B  MX      (1,736.20, 12.06)            (2,419.30, 428.60)
=========  ======  ===========================  ===========================

The rows stop 10 um from each SRAM, half the halo that the utilization
figure counts, and strips narrower than 14 um are removed, because the
checkerboard taps cannot reach them. The passages are 43.24 to 44.16 um
wide, which leaves 23 um of rows between the halos, so those rows are
removed as well, with the row pieces that reach into a passage's mouth.
The passages carry wires only.

The SRAMs' LEFs obstruct 97 to 99% of met1 to met4 and leave slivers,
which the detailed router used beside their met1 (run ``route-5``). Each
SRAM therefore gets
routing obstructions on met1 to met4 over its whole area but a 1.5 um band
along its edges, where its pins lie.

Middle row arrangements
~~~~~~~~~~~~~~~~~~~~~~~

``MIDDLE_ROW`` selects one of two arrangements of the middle row for a
trial, and ``row`` is the default:

* ``row``: the four SRAMs in one row with three passages, as above
* ``turned``: capture (MYR90) and grid3 (MXR90) turned at the west and east
  edges between the north and south rows, with their port 0 towards the
  banks, and the banks in the middle row between them with three passages
  of about 220 um, which hold rows. The channels' ends beside the turned
  SRAMs are about 52 and 56 um high, and the corner east of grid2 reaches
  the logic only through the 52 um between grid2 and grid3.

Both were placed and routed globally on the chosen netlist, and the record
``runs/middle-row-1.rst`` gives their wire budgets, congestion maps and
overflow, and the choice.

Wire budget
~~~~~~~~~~~

``flow/wire_budget.tcl`` writes the budget into the placement report. A
net with pins north and south of the middle row's centre passes one of
the three passages, taken as the one that overlaps the net's span most, or
the nearest one. Along each channel, a net counts at every vertical cut
that its pins in that channel span, together with the passage that it
takes. The tracks are those of met2 and met4 across a passage and of met1
and met3 across a channel, each derated by the global route's 0.5. On the
placed row arrangement (run ``place-50``):

=========================  ====  ======  =====
Passage or cut             Nets  Tracks  Share
=========================  ====  ======  =====
capture to bank0           100   70      143%
bank0 to bank1             173   70      247%
bank1 to grid3             151   72      210%
north channel, x = 1,835   608   405     150%
south channel, x = 1,215   522   462     113%
=========================  ====  ======  =====

424 nets cross the middle row, against the plan's estimate of about 150
after the butterfly's arithmetic stood north and firmware's replica writes
shared the butterfly's write wires. The placer spreads each unit's logic
over both channels where its SRAMs face both, and the channels
themselves carry more wire than the derated tracks hold. The budget of
this arrangement is not met.

Corner east of grid2
--------------------

The corner between grid2's halo, the core's north-east corner and the
north channel (from (2,159.42, 1,199.56) to (2,466.52, 1,640.16) um)
carries the report pins on its north edge and the APB and scan pins on its
east edge. It opens onto the north channel over its whole width, so it has
no fence, and the placer draws the logic of those pins towards them.

Sample strip and free strip
---------------------------

The strip above the keep-out, west of the south row, is the exclusive
fence ``sample_strip``, from (10.12, 250.00) to (270.00, 428.60) um. It
holds the 25 sample input registers, which are the registers that
``sample_valid`` and ``sample_data`` drive, and the cells whose outputs
reach only them and the sample pins. ``flow/floorplan.tcl`` stops with an
error if a sample pin drives anything but a register. The strip opens onto
the south channel's west end.

The free strip between the keep-out and the spectrum SRAM's halo (x from
250 to 270 um, up to y = 250 um) has no rows and a hard placement
blockage. With the halo beside it, it leaves a path 40 um wide and free
of cells from the south edge to the sample strip, which the ECO revision
takes for the sample bus.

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
     - y 250.00 to 428.60, the sample strip
   * - north
     - ``irq``, ``report_valid``, ``report_ready``, ``report_data[0]`` to
       ``report_data[47]``
     - x 2,159.42 to 2,466.52, the corner east of grid2
   * - east
     - ``scan_en``, ``scan_mode``, ``scan_in[0]`` to ``scan_in[7]``,
       ``scan_out[0]`` to ``scan_out[7]``, ``apb_pclk``, ``apb_presetn``,
       ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pready``,
       ``apb_pslverr``, then ``apb_paddr``, ``apb_pwdata`` and
       ``apb_prdata``, each from bit 0
     - y 1,199.56 to 1,640.16, the corner east of grid2

Keep-out
--------

The keep-out is the square of 250 by 250 um at the die's south-west corner.
It has routing obstructions on met1 to met4, no rows and a hard placement
blockage, so neither cells, signal wires, met1 rails nor met4 straps enter
it. Only the met5 supply straps cross it. The floorplan only removes the
rows of the keep-out and the free strip, and the placement stage adds both
placement blockages after global placement, because the placer counts a
placement blockage's area against every fence, wherever the blockage lies,
and the sample strip's fence then diverged (GPL-0307).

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
length and carried 80 um towards the banks, where it takes a via to every
met4 strap of its net that it crosses. The power grid stage stops unless
every turned SRAM has four pieces. For the pieces to be legal, the
turned arrangement places capture and grid3 at the first position, in
steps of 0.01 um upwards, where each piece clears every met5 strap of the other net by
the 1.6 um spacing of met5, and either merges with a strap of its own net
or clears it as well. ``check_power_grid`` must find every shape of both
nets connected.

Static drop
~~~~~~~~~~~

The straps are fed only at their west and east ends. A strap of length L
and width W, fed at both ends and loaded evenly with a current I, drops
I R / 8 at its middle, where R = 0.0285 ohm/sq x L / W on met5. A strap
across the die (2,476.56 um by 1.6 um) has 44.1 ohm. A met4 strap feeds
every rail each 27 um, so the rails add little to the drop. The limit is
2% of the rail at the slow corner, 32 mV at 1.60 V, counting 6 mW for
each SRAM (3.75 mA at 1.60 V). The figure is the static IR check of
sign-off at ss_100C_1v60, at the power of the sustained workload.

Placement
---------

``flow/place.tcl`` places the standard cells in these steps:

1. Taps (``tapvpwrvgnd_1``) every 14 um, in a checkerboard.
2. One tie cell for each load of a constant, placed 5 um from it, instead
   of the few tie cells that synthesis shares between the SRAM pins of all
   three rows. ``conb_1`` keeps one free site on each side, because a tie
   cell that abuts some cells breaks the npc.2 rule.
3. Timing-driven and routability-driven global placement at a target
   density of 0.56, with the global route's derating set, so that the
   placer's congestion estimate counts the tracks that the router will
   use. The placer keeps none of the buffers of its own timing repair.
4. The placement blockages of the keep-out and the free strip.
5. Every clock gate moved to the centre of the registers that it clocks.
6. Scan stitching, by location (see `Scan chains`_).
7. A ``buf_4`` at every port, electrical repair, legalization and
   ``optimize_mirroring``.

The target density is the fill that the channels reach once the stages
after placement have added their cells, so that no part of a channel
starts fuller than the mean that it ends at. On the chosen netlist the
cells and taps fill 45.8% of the placeable area at the floorplan, 52.9%
after the electrical repair of placement (503,012 um2, run ``place-50``)
and 55.9% after the clock tree and its timing repair (531,448 um2, run
``cts-32``). The routability mode then inflates cells where its estimate
of the route is congested, by 98% on the chosen netlist, which fills every
channel to the target.

Legalization (``legalize`` in ``flow/fences.tcl``) runs twice. The
detailed placer crashes when a tie cell's padding meets a fence, so the
first pass keeps the fence and drops the padding, and the second lifts
the fence, blocks its area, holds every cell but the tie cells, and places
the tie cells again with one free site on each side. Both passes allow
600 um of vertical displacement, because some port buffers and tie cells
start at SRAM pins far from the nearest row.

After every step that adds cells, ``flow/fences.tcl`` closes the sample
strip's fence again, and the clock tree stage does the same before each
legalization, because a new cell belongs to no fence and legalization
would move it out. The closure takes every unfenced combinational cell
within three nets of the fence, through nets of at most 64 pins, and then
drops every candidate with an output that reaches a cell or a port
outside the fence, or whose inputs all come from outside, until none is
left. Tie cells never join it.

Scan chains
-----------

``flow/scan.tcl`` stitches the scan flops after the timing-driven global
placement, by location. The 4,193 flops of ``core_clk`` are cut by count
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
0-6    core_clk    599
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
global route leaves half of each layer's tracks unused, the flow's own
derating, set in ``flow/derating.tcl`` and read by the placement and the
groute stages alike. The first two floorplans were routed with 0.15,
0.05, 0.15 and 0 on met1 to met4, which packed met1 beyond what the
detailed router realized (13,079 met1 shorts in run ``route-2``). A lower
figure on a layer stands only where a detailed route of this block has
converged with it, and none has yet.

The clock nets keep the tree's non-default rule through the global
route. Where the route overflows, the router drops the rule of one
congested clock net at a time and starts its iterations again, so a route
with overflow takes hours and loses the rule on its congested clock nets.

Antennas and detailed route
---------------------------

Antenna repair follows the global route, with diodes at the gates and
jumpers to higher layers. Its legalization reaches 230 um sideways and
272 um up or down, and a diode for a pin along an SRAM's far edge can
start farther than that from any row. The stage then legalizes such
diodes with the flow's own reach and removes each one that lands more
than 20 um from its pin, since it protects nothing there. This stays until
a route of this floorplan converges. The detailed router runs to its own
iteration limit.

ECO revision
------------

The ECO moves the 25 sample pins to the south edge, onto met2 tracks
between x = 255 and 285 um. These are 5 um in from the keep-out's east
edge and from the spectrum SRAM's west edge, and spread evenly, in the
order ``sample_valid``, ``sample_data[0]`` to ``sample_data[23]``. The
input buffers and the sample registers stay in the sample strip, so each
port net runs about 300 um up the free strip east of the keep-out. A diode
beside each load of those nets keeps them within the antenna ratio, and
no other cell is added, moved or resized.

Earlier floorplans
------------------

The first floorplan had the same three rows on the netlist of 89,503 cells,
with channels about 205 um high and 40 um passages. Its route, run
``route-2``, ended with 17,051 short markers, 13,079 of them on met1, and
the rotation of the spectral multiplier, which the placer had split over
the middle row, failed setup by 4.483 ns. The second put the SRAMs in a
ring round one interior with the banks inside, and its global route
overflowed by 71,059 (run ``groute-39``, ``runs/ring-2.rst``). Both were
laid out on a netlist whose wire filled them, so the third floorplan is
laid out on the new one.
