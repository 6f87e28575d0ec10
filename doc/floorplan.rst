Floorplan and power grid
========================

``acq`` is a 3:2 rectangle with its ten SRAMs in three rows. Three SRAMs
stand along the north edge and three along the south edge. Between them
the two FFT banks stand side by side, and capture and grid3 are turned
onto the west and east edges, so that the middle row leaves three
passages, about 100 um wide beside the turned SRAMs and 459 um wide
between the banks. The logic stands in the two channels between the rows,
in the passages and in the strip above the keep-out, and the corner east
of the north row holds the APB side of the bridge alone. Every SRAM faces
the logic with the ports that it uses. The floorplan is built by
``flow/floorplan.tcl``, the power grid by ``flow/pdn.tcl`` and the
placement by ``flow/place.tcl``, with the fences closed by
``flow/fences.tcl`` and the clock gates placed by
``flow/clock_gates.tcl``. ``scripts/check_floorplan.tcl`` holds the placed
database to the rules on this page.

The figures below come from the floorplan stage's report
(``reports/2_floorplan.rpt``) on the chosen netlist (run ``place-93``).
The scripts derive them again from every new netlist.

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
taps                           15,642 um2                 1.64% of the
                                                          placeable area
placeable area                 953,783 um2                core, halos, keep-out
utilization                    45.74%                     (cells + taps) /
                                                          placeable area
die                            2,472.48 x 1,648.32 um     606 rows, 3:2
core                           (10.12, 10.88) to          die less 10 um, on
                               (2,462.38, 1,637.44) um    the site grid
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
                  core's west edge, 40 and 80 um  grid2 R0                   bottom edge)
                  apart
middle            bank0, bank1                    R0                         reads (port 1) north, writes
                                                                             (port 0) south
west and east     capture, grid3, between the     capture MYR90, grid3       the banks (port 0)
                  north and south rows            MXR90
south             spectrum, replica A,            MX                         the south channel (port 0,
                  replica B, from x = 290 um                                 top edge)
================  ==============================  =========================  ===========================

grid0 is mirrored so that its control end faces the gap to grid1 and not
the core's west edge, and every bank's control end faces the passage to
its west. The gap between grid1 and grid2 is 80 um, because it carries the
report pins down to the north channel beside grid2's control pins. At
40 um its met2 stood at 103% of the global router's tracks (run
``groute-60``).

The south row's gaps are 40 um where the core is wide enough for three
SRAMs from x = 290 um, and shrink evenly otherwise. Capture and grid3 stand
less than one met4 pitch inside the core's west and east edges (see
`Pin edges of the turned SRAMs`_). Of the width that the core leaves beside
two SRAMs flush with its edges and the banks, a third less a spread of 120 um goes to each outer passage
and the rest to the passage between the banks, where the butterfly, the
spectral multiplier's writes and the combiner gather. With three equal
passages the global route overflowed round bank1 by 26,938 at 0.2, and
with the spread by 2,311 (runs ``groute-69`` and ``groute-73``,
``runs/middle-row-2.rst``). The banks' top edges lie
where the height between the north and south rows is shared equally
between the two channels. Capture stands centred between the rows, and
grid3 as low as its halo and the met5 straps allow with its top edge on
the tiles as below (48.30 um above the south row), which widens the neck
above it, through which the corner east of grid2 reaches the north
channel, to 59.56 um. The top edges of the north, south and bank rows and
of grid3 lie 0.6 um above a multiple of the global router's 6.9 um
tiles. The SRAMs' LEFs obstruct met1 to met4 up to 0.62 um inside
their top and bottom edges, so the obstruction then stays out of the tile
row that holds the pins of a top edge. At 0.8 um it reached 0.18 um into
that row, where the router counted at most one track upwards from each
pin's tile, and those tiles overflowed (runs ``groute-84`` and
``groute-94``, ``runs/route-6.rst``). grid3's top edge holds the pins of
its second port's tie-offs: 1.02 um lower, 6.48 um above a tile line, the
router took those nets through the SRAM, in 16 of the 20 tiles that
overflowed in ``groute-102`` (``runs/route-8.rst``).

=========  ======  ===========================  ===========================
SRAM       Orient  Lower left (um)              Upper right (um)
=========  ======  ===========================  ===========================
grid0      MY      (10.12, 1,219.36)            (693.22, 1,635.90)
grid1      R0      (733.22, 1,219.36)           (1,416.32, 1,635.90)
grid2      R0      (1,496.32, 1,219.36)         (2,179.42, 1,635.90)
capture    MYR90   (10.90, 484.52)              (427.44, 1,167.62)
bank0      R0      (526.48, 638.10)             (1,006.26, 1,035.60)
bank1      R0      (1,464.88, 638.10)           (1,944.66, 1,035.60)
grid3      MXR90   (2,045.52, 476.70)           (2,462.06, 1,159.80)
spectrum   MX      (290.00, 11.86)              (973.10, 428.40)
replica A  MX      (1,013.10, 11.86)            (1,696.20, 428.40)
replica B  MX      (1,736.20, 11.86)            (2,419.30, 428.40)
=========  ======  ===========================  ===========================

The rows stop 10 um from each SRAM, half the halo that the utilization
figure counts, and strips narrower than 14 um are removed, because the
checkerboard taps cannot reach them. The passages (99.04, 458.62 and
100.86 um) keep the rows between their halos. The gaps of the north and
south rows hold no rows, because they are closed by the die's edge and
lined by two SRAMs' control pins, so that a cell there reaches the
channel only along the gap or over an SRAM. With cells in them the
global route of 60 iterations kept 48 of overflow, and none without
(runs ``groute-150`` and ``groute-153``, ``runs/closure-3.rst``). On the
placements before the routability loop worked, the 80 um gap without rows
had pushed its 776 cells into the north channel and raised the overflow
from 26,938 to 47,888 (runs ``groute-64`` and ``groute-66``). The strip
east of replica_b, below grid3, keeps its rows: without rows at the
core's bottom the detailed placer's check stops on a range error, and no
strap reaches a row left at the bottom of a gap.

The SRAMs' LEFs obstruct 97 to 99% of met1 to met4 and leave slivers,
which the detailed router used beside their met1 (run ``route-5``). Each
SRAM therefore gets
routing obstructions on met1 to met4 over its whole area but a 1.5 um band
along its edges, where its pins lie.

Pin edges of the turned SRAMs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Turned by 90 degrees, an SRAM's signal pins become met4 stubs, 1.06 um
long and 0.38 um wide, across the edge that faces the banks, and the
SRAM's own met4 obstruction begins 0.62 um inside that edge, with a slot
round each pin. The obstruction's walls between pins that lie 4.2 um or
more apart are wide and take 0.4 um of spacing, the others 0.3 um. The
detailed router reaches a macro's met4 pin only by a met4 wire along a
track, which ends at the pin's centre. The overlap of that wire and the
pin must measure met4's minimum width of 0.3 um across its diagonal, so
the track must lie 0.082 um or more inside the pin edge.

Flush with the core's edges, the nearest met4 tracks lay 0.22 um (grid3)
and 0.24 um (capture) outside the pin edges, and about 234 of the 253
violations left after twelve iterations of ``route-10`` lay along those
edges (``runs/route-8.rst``). Each turned SRAM therefore stands at the
first position inside the core at which a met4 track runs 0.10 um inside
its pin edge: capture 0.78 um east of the core's west edge, grid3 0.32 um
west of its east edge. A wire on that track overlaps a pin by 0.25 by
0.19 um and ends 0.37 um from the obstruction. With the track 0.03 and
0.08 um inside, the overlaps fell short, and 0.12 um left more markers
against the wide walls (``runs/route-14.rst``). The banks keep the
positions that flush SRAMs would give them.

A wire on the track that runs along a wide wall is 0.03 um too close to
it, so the router has to turn within about 0.4 um of the pin. It reaches
each pin by a met4 jog from a via3 on the neighbouring track, which lies
0.82 um outside the edge, and it places that jog on a met3 track, up to
0.81 um from the pin's centre, past the slot. After 15 iterations of
``route-20``, 27 violations were left of that kind. The route stage
therefore rewrites each such wire after the router has stopped, so that
its jog runs along the pin's centre line into the pin
(``runs/route-21.rst``).

The pins of the second ports' tie-offs lie on the turned SRAMs' outer
edges. The SRAM's width, 416.54 um, is 452 met4 pitches and 0.70 um, so
those pins cannot stand on the tracks too. There the neighbouring track
runs 0.32 um outside the pin, and the rewritten jog lines up with the
pin's far edge, so that the leg on that track leaves no notch against
the pin.

Middle row arrangements
~~~~~~~~~~~~~~~~~~~~~~~

``MIDDLE_ROW`` selects one of two arrangements of the middle row for a
trial, and ``turned`` is the default:

* ``turned``: capture (MYR90) and grid3 (MXR90) turned at the west and east
  edges between the north and south rows, with their port 0 towards the
  banks, and the banks between them with three passages, as above. The
  channels' ends beside the turned SRAMs are 48 to 60 um high.
* ``row``: capture (MY), both banks and grid3 (MX) in one row flush with
  the core's west and east edges, with three passages of about 43 um that
  hold no rows and carry wires only. The corner east of grid2 then opens
  onto the north channel and has no fence.

Both were placed and routed globally on the chosen netlist. The records
``runs/middle-row-1.rst`` and ``runs/middle-row-2.rst`` give their wire
budgets, congestion maps and overflow, and the choice. About 424 nets
cross the middle row, and the row arrangement's passages carry 336 tracks
at the platform's derating of 0.2 and 420 with none, so it cannot carry
them at any derating that the router could realize.

Wire budget
~~~~~~~~~~~

``flow/wire_budget.tcl`` writes the budget into the placement report. A
net with pins north and south of the banks' centre passes one of the
three passages, taken as the one that overlaps the net's span most, or
the nearest one. Along each channel, a net counts at every vertical cut
that its pins in that channel span, together with the passage that it
takes. The tracks are those of met2 and met4 across a passage and of met1
and met3 across a channel or a channel's end, each derated by the global
route's figure for its layer (0.2 on met1 and met2, 0.1 on met3 and met4,
see `Global route`_). On the placed turned arrangement (run ``place-93``):

==============================  ====  ======  =====
Passage or cut                  Nets  Tracks  Share
==============================  ====  ======  =====
capture to bank0                69    269     26%
bank0 to bank1                  572   1,246   46%
bank1 to grid3                  82    274     30%
north channel, x = 875          520   675     77%
south channel, x = 2,065        131   177     74%
==============================  ====  ======  =====

The north channel's worst cut lies above bank0's east end, where the
FFT's twiddle tables stand, and the south channel's four worst cuts lie
in its east end, 48 um high under grid3. In ``place-78``, before the tables were
spread and the placer kept its buffers, the passages carried 51, 575 and
91 nets, and the worst cuts stood at 80% of the north channel's tracks
(x = 1,545) and 63% of the south channel's (x = 1,475). At the flow's
derating of 0.5 on every layer the passages and worst cuts of run
``place-74`` stood at 35%, 75%, 52%, 126% and 110% of their tracks. 703 nets crossed the middle row there, against the
plan's estimate of about 150 after the butterfly's arithmetic stood north
and firmware's replica writes shared the butterfly's write wires, because
the placer spreads each unit's logic over the passages and both channels
where its SRAMs face both. The north channel's centre is the tightest
place.

The plan's estimate of about 150 crossings was made for four SRAMs in the
middle row. The turned arrangement is held instead to its own tracks at
the global route's derating, and every passage and cut of ``place-95``
stays within them, the north channel's worst cut at 77%.

Corner east of grid2
--------------------

The corner between grid2's halo, the core's north-east corner and grid3's
halo (from (2,199.42, 1,178.78) to (2,462.38, 1,637.44) um) carries the
APB and scan pins on its east edge. It reaches the north channel only
through the neck above grid3, so it is the exclusive fence
``apb_corner``, which holds the 89 registers that ``apb_pclk`` clocks and
the cells whose outputs reach only them and the APB pins. Every other cell
stays out. Without the fence the placer drew the registers and their
fan-out into the corner, and 397 nets met the neck's 114 tracks at 0.5
(run ``groute-50``). The fence is closed in the same way as the sample
strip's (see `Placement`_). In the row arrangement the corner opens onto
the north channel over its whole width and has no fence.

Sample strip and free strip
---------------------------

The strip above the keep-out, west of the south row, is the exclusive
fence ``sample_strip``, from (10.12, 250.00) to (270.00, 428.40) um. It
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
     - y 250.00 to 428.40, the sample strip
   * - north
     - ``irq``, ``report_valid``, ``report_ready``, ``report_data[0]`` to
       ``report_data[47]``
     - x 1,418.32 to 1,494.32, the gap between grid1 and grid2
   * - east
     - ``scan_en``, ``scan_mode``, ``scan_in[0]`` to ``scan_in[7]``,
       ``scan_out[0]`` to ``scan_out[7]``, ``apb_pclk``, ``apb_presetn``,
       ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pready``,
       ``apb_pslverr``, then ``apb_paddr``, ``apb_pwdata`` and
       ``apb_prdata``, each from bit 0
     - y 1,178.78 to 1,637.44, the corner east of grid2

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
met4   north-south  1.6 um   54.28 um   straps between the SRAMs, none over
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

pdngen ends a met4 strap that runs into an SRAM at its last met5 strap.
Below the banks that strap's top edge lies at 637.28 um, 0.82 um below
the banks' bottom edge, which leaves no room for a signal wire to turn in
front of a pin above the strap's end. The power grid stage therefore cuts
every met4 strap that ends within 3 um of an upright SRAM back to its
last via stack to the met1 rails, and removes the met4 to met5 via beyond
it. On this floorplan that takes 17 ``VDD`` straps under the banks back to
623.045 um. The met5 strap that they left keeps its vias to the straps
beside the banks, and ``check_power_grid`` finds every shape of both nets
connected.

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
across the die (2,472.48 um by 1.6 um) has 44.0 ohm. A met4 strap of each
net feeds every rail each 54 um, twice the chip grid's pitch, so the rails
add little to the drop. The wider pitch left the global router 4% more
resources on met1 to met4 than 27.14 um did (941,198 tile edges in run
``groute-63`` against 904,810 in ``groute-60``). The limit is
2% of the rail at the slow corner, 32 mV at 1.60 V, counting 6 mW for
each SRAM (3.75 mA at 1.60 V). The figure is the static IR check of
sign-off at ss_100C_1v60, at the power of the sustained workload. On
the third floorplan's layout that check read 0.709% (11.4 mV) on ``VSS``
beside grid3 and 0.669% on ``VDD`` beside capture, at 94.6 mW (run
``route-23``).

Placement
---------

``flow/place.tcl`` places the standard cells in these steps:

1. Taps (``tapvpwrvgnd_1``) every 14 um, in a checkerboard.
2. One tie cell for each load of a constant, placed 5 um from it, instead
   of the few tie cells that synthesis shares between the SRAM pins of all
   three rows. ``conb_1`` keeps one free site on each side, because a tie
   cell that abuts some cells breaks the npc.2 rule.
3. Timing-driven and routability-driven global placement at a target
   density of 0.56, with the global route's derating set for the placer's
   congestion estimate, and with the density that its routability loop may
   reach held to 0.70. The cells of the two fences are placed first in a
   pass without the loop and held, and their fences become placement
   blockages while the rest is placed (see below). The rows east of
   grid3's west edge and below it are blocked in that pass too: they open
   to the core only through the 48 um gap between replica_b and grid3,
   and the cells that the placer put there sent 238 nets through that gap
   and round replica_b through the die's margin (run ``route-39``). Its
   read registers and SRAM input buffers are placed later and stand in
   it. The placer keeps the
   buffers and sizes of its own timing repair's last pass, at an overflow
   of 0.19 (2,671 buffers), and spreads them with the rest; dropped, the
   same buffers came back in the electrical repair after placement and
   raised bins at the SRAMs' pins and the passages' ends to 0.91 of their
   area in cells (run ``place-82``). For this step only, every cell of the
   four sine tables (``flow/tables.tcl``, 2,304 cells in the fan-in of the
   phasors' output registers) takes the narrowest drive of its function
   that is at least twice as wide, so that the tables spread over about
   twice their area, since the global placer reads no padding of single
   cells. Their pins stood at twice the block's mean density per bin and
   held most of the detailed route's violations (``runs/route-8.rst``).
4. The placement blockages of the keep-out and the free strip.
5. Every clock gate moved to the centre of the registers that it clocks.
6. Every SRAM read register moved to the free sites nearest its data-out
   pin and held there. Its input net is kept from the resizer from global
   placement on, since the placer's own timing repair may buffer it (see
   below).
7. Scan stitching, by location (see `Scan chains`_).
8. A ``buf_4`` at every port, electrical repair, legalization and
   ``optimize_mirroring``.

A read has half a period from the falling edge, wire included, to reach
its register, so each read register stands beside its SRAM's data-out
pin with only a wire between them. Global placement pulled the registers
towards the logic that they feed, up to 1,098 um from their pins, and the
electrical repair then chained up to eight buffers behind 252 of the 384
data-out pins (run ``place-95``). Moved after global placement, the
farthest register stands 34.0 um from its pin (``u_bank1`` ``dout0[16]``,
run ``place-99``), and no data-out net is buffered. The floorplan check
holds each register within 50 um of its pin, about five rows beyond the
row halo at the pins' 6.1 um pitch, where 9 fF of wire stays well inside
the pin's 27.56 fF limit. Placed and fixed before global placement
instead, the registers lengthened the wire to 2.193 m and left -2.579 ns
at ss (run ``place-96``).

The target density is the fill that the channels reach once the stages
after placement have added their cells, so that no part of a channel
starts fuller than the mean that it ends at. On the chosen netlist in the
row arrangement the cells and taps filled 45.8% of the placeable area at
the floorplan, 52.9% after the electrical repair of placement (503,012
um2, run ``place-50``) and 55.9% after the clock tree and its timing
repair (531,448 um2, run ``cts-32``).

The routability loop inflates cells where its estimate of the route is
congested and raises the density to make room for them. Its estimate
covers the whole block, but it started at iteration 290, when the corner
fence's overflow had fallen to 0.20 and the rest of the block's stood at
0.66 (run ``place-103``). It thus judged a placement that was still
packed: half of its tiles overflowed, it asked for 62 to 88% more area
than the cap allowed, and it kept no inflation (runs ``place-100`` and
``place-103``).
Earlier runs read this as a loop that inflates too much (83 to 99%, runs
``place-58`` to ``place-63``) and held its density to 0.62. The fences'
cells are therefore placed first, without the loop, and held, and the
fences become placement blockages while the rest is placed with it. The
loop then ends with 22.7% of inflation at 0.62 and 33.6% at 0.70, and
the five-iteration global route overflows by 344 and 174, against 1,163
before (runs ``place-104``, ``place-107`` and ``place-100``,
``runs/closure-3.rst``).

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
``clkbuf_8`` and ``clkbuf_16`` on met3 and met4, below a ``clkbuf_16``
beside each clock pin that drives the wire to the root. Every register,
SRAM clock pin and clock gate stays on its clock, so the builder places
and balances all of them. Its clustering bounds the leaves:

=================================  ========  =======================================
Setting                            Value     Reason
=================================  ========  =======================================
sink cluster diameter              100 um    about half the north channel's 184 um,
                                             so that a leaf stays in one channel or
                                             passage and never runs round an SRAM
sink cluster size                  20        20 clock pins (1.7 fF each) and about
                                             300 um of met3 and met4 (0.18 fF/um)
                                             load a leaf driver with about 90 fF
distance between buffers           200 um    about one channel's height (184 and
                                             210 um)
=================================  ========  =======================================

The SRAM clock pins and clock gates keep the builder's own grouping. A
driver for each of them crashed the builder (run ``cts-70``, signal 11),
and groups within 200 um left 1.43 ns of skew on the global route.

The builder balances the gated branches against the free ones only by
their mean arrival, which leaves about 1.4 ns of skew at ss. Delay cells
(``clkdlybuf4s*`` and small clock buffers) are therefore put ahead of
every subtree that arrives more than 0.25 ns before the latest sink, in
rounds, each legalized before the next reads its arrivals. The tree
stage estimates the clock wires with met3's resistance and capacitance
for horizontal runs and met4's for vertical ones. The builder's
non-default rule (default width, double spacing) on the upper levels
leaves the resistance as it is, and only lowers the coupling, which the
estimate does not model.

Tree nets that pass round an SRAM or through the north channel are up to
0.8 ns slower on the global route than in the placement's estimate, so
the groute stage runs the same delay-cell rounds again on the route's
parasitics before any repair reads the clock, and routes each round
incrementally (see `Repair after the global route`_). The SDC is read
again with propagated clocks after the tree, so that the port budgets
follow it, and setup and hold are repaired at both corners.
``flow/clock_tree.tcl`` gives the skew and insertion delay of each clock
at ss and ff in the tree, global-route and routed reports.

``scripts/clock_skew.tcl`` measures the skew of ``core_clk`` on the routed
database with extracted parasitics, at one corner and mode a session, and
fails over 0.6 ns.

Global route
------------

Signals are routed on met1 to met4 and clock nets on met3 and met4. The
placer and the global route take their derating from
``flow/derating.tcl``, the placer for its congestion estimate. The
global route takes 0.2 on met1 and met2, the sky130hd platform's figure,
and 0.1 on met3 and met4, with up to 60 of the router's extra iterations.

The first two floorplans were routed with 0.15, 0.05, 0.15 and 0 on met1
to met4, which packed met1 beyond what the detailed router realized
(13,079 met1 shorts in run ``route-2``). On this floorplan the least
demand of any global route takes 72% of every track derated by 0.5,
averaged over the whole die, SRAM edges and halos included, and at 0.5
the route overflows by 210,522 (run ``groute-75``). met1 decides: any
derating of met1 above 0.3 leaves thousands of overflow, and the figures
that the sign-off command's closing notes give for other sky130hd blocks
(0.6, 0.45, 0.2, 0.15 and 0.45, 0.35, 0.1) leave 35,730 and 10,491 (runs
``groute-80`` and ``groute-81``). With met1 and met2 at 0.2, met3 and met4
at 0.1 left the least (``runs/route-6.rst``). A derating below 0.5
stands on a layer only where a detailed route of this block converged
with it. The detailed routes that ran with these figures came down to a
few hundred violations, and since the turned SRAMs' pins stand on the
met4 tracks to 45 after 16 iterations, all of them at those pins (run
``route-23``, ``runs/route-21.rst``). With those wires straightened, the
sign-off command's routing check finds no violation, open or short in
either revision, so the figures stand.

The clock nets keep the tree's non-default rule through the global
route. Where the route overflows, the router drops the rule of one
congested clock net at a time and starts its iterations again; in run
``groute-95`` it dropped the rule of ``clknet_1_1_0_core_clk_regs``. On
the adopted flow (run ``groute-114``) the route has no overflow on any
layer, keeps every clock net's rule and takes 3 min 16 s:

::

   met1            304582        130186           42.74%             0 /  0 /  0
   met2            297949        122985           41.28%             0 /  0 /  0
   met3            241400         97051           40.20%             0 /  0 /  0
   met4            160931         31309           19.45%             0 /  0 /  0
   Total          1004862        381531           37.97%             0 /  0 /  0

Repair after the global route
-----------------------------

``flow/groute.tcl`` routes globally, balances the clock tree on the
route (see `Clock tree`_), and then repairs on the route's parasitics,
each step followed by legalization and an incremental route:

1. Electrical repair (slew, capacitance and fanout) with 20% margins.
2. Setup repair with a margin, and hold repair at the fast corner with
   0.05 ns of margin.
3. A buffer beside each gate whose antenna ratio is beyond what two
   diodes can lift, then the antenna repair (see `Antennas`_).
4. A last pass that sizes and swaps cells only, which leaves every wire
   and so the diodes' work in place, and hold repair once more.
5. The clock balancing rounds once more, since the repairs take the
   balanced tree from 0.368 to 0.683 ns at ss (run ``groute-161``), then
   a sizing pass for setup and hold repair.

Before the route, every SRAM input whose driver stands more than 50 um
away gets a ``buf_4`` at the pin. The stage report gives setup and hold
at both corners, the slew, capacitance and fanout violations before and
after the repair, the cells added, the overflow after every route, which
is summed from the router's congestion markers because the incremental
routes write no report, and the clock tree before and after balancing
and at the end.

Antennas
--------

An SRAM input pin carries a gate area of only 0.06 um2 in the flow's copy
of the LEF, so about 110 um of met3 or met4 into it breaks the side-area
ratio even with the driver's diffusion on the net, and each diode beside
the pin buys only about 6 um more. The buffer at each distant SRAM input
keeps that wire short. The pins on the SRAMs' far edges, 95 to 430 um from
any row, are all tie-offs of unused ports, and each tie net gets its diode
beside its tie cell, which has no diffusion of its own. A small gate with
a long wire gets a buffer instead of a pile of diodes, since up to 29
diodes on one net and the reroute among them cost 1.1 ns of setup. The
fences are lifted while the repair runs, because its legalization adds
no diode to a fence, and the nets kept from the resizer (the read
registers' and the SRAM input buffers' short nets) are released for it.
No diode is removed for lack of room.

Detailed route
--------------

The detailed router stops after 16 iterations. In ``route-20`` it came
down to 51 violations by its 15th and then traded them, up to 105,
through its 41st. The route stage then straightens the wires into the
turned SRAMs' pins, as described above, and the finish stage runs the
router's checker on the result. The router reaches each turned pin only
from the west or east on met4 and joins it over a met3 track, never on
the pin's centre line, and moving grid3 onto the met3 tracks did not
remove the legs (``runs/pin-access-1.rst``), so the rewrite stays.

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
