The SRAM ring: bank position, placement density and the interior's capacity
============================================================================

These runs continue ``runs/ring-1.rst`` from the 10 um rows of ``groute-27``
(``place-23``), on the same synthesized netlist, with the global-route
derating of ``flow/groute_setup.tcl`` (0.15 / 0.05 / 0.15 / 0 on met1 to
met4)
unless stated. Each changes one thing with its reason, and each was
judged at global route. None was routed in detail to the end.

Runs
----

===========  ==========================================  =========  ==========  =====  ========  =======
Runs         Change from ``place-23``                    HPWL (m)   Setup (ns)  Skew   Overflow  Wire (m)
                                                         (a)        (b)         (ns)   (c)       (d)
===========  ==========================================  =========  ==========  =====  ========  =======
23/15/27     none (banks centred, 58% of the free        3.38       -0.251      0.385  94,339    7.06
             height below them, density 0.69)
24/16/28     south row replica A, spectrum, replica B    3.38       -0.058      0.401  101,389   7.14
25/17/29     banks with 80% of the free height below     3.24       -0.033      0.353  71,059    6.50
26/18/30     placement density 0.60                      3.83       -0.407      0.384  168,661   8.37
27/19/31     banks at the interior's west end, south     3.15       -0.067      0.392  75,365    6.47
             row as in 24
29/20/32     as 25, density 0.80                         3.10       -0.134      0.368  96,638    6.81
30/21/33     as 27, 80% below, density 0.80              3.06       -0.082      0.394  87,775    6.53
31/22/37     as 25, placement not timing-driven          3.23       -0.162      0.368  73,399    6.53
36/27/42     banks turned, write edges facing a column   3.31       -0.013      0.369  146,509   7.64
             of 120 um between them, 80% below
37/28/43     as 36, island centred (50% below)           3.78       -0.359      0.426  263,990   9.42
===========  ==========================================  =========  ==========  =====  ========  =======

Runs are named place / cts / groute. (a) after legalization (DPL-0022).
(b) worst setup slack at ss after the tree, propagated clocks, placement
parasitics (``5_cts.rpt``). (c) the router's total over met1 to met4
(GRT-0096). (d) GRT-0018.

``place-28`` put the banks at the interior's east end and was stopped after
global placement: its estimate of the wire (the nets' bounding boxes spread
over their areas) was 5.48 m, against 5.35 m for ``place-23`` and 4.86 m for
the west end (``place-27``) at the same point.

``groute-34`` ran the router's second engine (``global_route -use_cugr``)
on ``cts-15``. It finished in 19 s with 6.00 m of wire and 68,670 nets
still over capacity, so it is no way round the overflow either.

``place-33``, ``cts-24`` and ``groute-39`` are ``make groute`` from a clean
checkout of commit 2dfe0bf, which adopts the settings of ``groute-29``.
They gave the same figures to the last digit: 108 nets through the neck,
-0.033 ns of setup and +0.044 ns of hold after the tree, 0.353 ns of skew at
ss, and an overflow of 71,059 with 6.50 m of wire. The floorplan check
passes all 23 rules on ``place-33`` (utilization 46.32%). As in the
earlier runs, the groute stage's antenna repair could not legalize its
diodes in the overflowing route (DPL-0036), so the stage wrote no
database. The placement stage now also counts the nets through the slot
between capture and the south row: 35 on ``place-33``'s database.

What the runs show
------------------

The banks upright and nearer the north row (``groute-29``) left the least
overflow and the best skew, and ``flow/floorplan.tcl`` now places them so.
The rows stop 10 um from each SRAM, as in ``place-23``. No other change
did better:

* A lower placement density spread the logic over the whole interior,
  which lengthened the wire by 13% and raised the overflow by 79%.
* A higher one shortened the wire by 4%, but the overflow rose by a
  third.
* Moving the spectrum SRAM between the replicas, so that its read data
  reach both multipliers from the middle, left the wire as it was and the
  overflow 7% higher, so ``flow/floorplan.tcl`` keeps the plan's order.
* The banks at the west end shortened the wire by 7% and brought the
  overflow to 75,365, close to the 80% share's but not below it.
* A placement that is not timing-driven left the same overflow (73,399)
  with worse slack after the tree.
* The banks turned (bank0 MYR90, bank1 MXR90), so that their write edges
  face one logic column 120 um wide, doubled the overflow at 80% below and
  nearly quadrupled it centred. The turned island is 480 um high, against
  398 um upright, so both bands lose height. Their supply pieces connected
  (16 met5 pieces on four turned SRAMs, both nets whole).

Where the wire goes
-------------------

The congestion report of the groute stage lists at most 10,000 tiles in each
direction, and for ``groute-29`` 18,479 of the 20,000 that it lists lie
where the capacity is zero, over the SRAMs. The maps of ``runs/ring-1.rst``
were drawn from that report, so they showed the wire over the SRAMs and left
out most of the full tiles of the interior. ``scripts/route_heatmap.tcl``
now reads the router's own figure for every tile (``make congestion-map``),
and ``runs/groute-39.png`` is drawn from it for the clean checkout's route,
which equals ``groute-29``: yellow is 80 to 100% of a tile's capacity,
orange 100 to 120%, red above. Over the SRAMs only tiles that carry wire are
shaded. The keep-out reads full because its obstructions leave no capacity.

For that route the map gives:

===========  ===============  ================  =============
Zone         80 to 100%       100 to 120%       above 120%
===========  ===============  ================  =============
interior     13,263 tiles     6,399 tiles       400 tiles
over SRAMs   --               15,020 tiles      2,795 tiles
===========  ===============  ================  =============

Most of the interior is full, not just the bands. The router then takes
wire over grid1, grid2 and the banks, where met1 to met4 are obstructed.
Its segments crossing the line x = 1,200 um, between the banks, are:

=====================================  ====  ====
Band (``groute-29``)                   met1  met3
=====================================  ====  ====
below the banks (320 um high)          507   316
above the banks (108 um high)          89    58
over the banks                         86    19
over the north row                     99    20
over the south row                     30    8
=====================================  ====  ====

In the interior the router put more horizontal wire on met1 than on met3,
and over the whole block met3 and met4 carry 48% and 37% of their capacity
while met1 and met2 carry 63% and 69%. The detailed router cannot realize
that share of met1, which carries the cells' rails and pins (``route-2``
ended with 13,079 met1 shorts).

Derating nearer what the detailed router can realize on met1 and met2 did
not help. On ``cts-17``:

=====================================  ========  ========
Derating met1 / met2 / met3 / met4     Overflow  Wire (m)
=====================================  ========  ========
0.15 / 0.05 / 0.15 / 0 (groute-29)     71,059    6.50
0.30 / 0.20 / 0 / 0 (groute-36)        72,314    6.43
0.50 / 0.35 / 0.10 / 0.10 (groute-35)  173,718   7.22
=====================================  ========  ========

The second row moved a sixth of met1's wire to met3 (met1 208,509 and met3
153,487 tiles of demand, against 245,153 and 113,080) at the same overflow.
Its tables for each layer put the interior's tiles at 80% of their
capacity on met1 and 77% on met2 on average, against 54% on met3 and 51%
on met4.

A detailed route of ``groute-29``'s solution (``route-3``) was started as a
probe and stopped in its first iteration, which read 150,529 violations
with 30% of the die done.

Larger outlines, as probes for the plan
---------------------------------------

Two probes took the outline from a lower utilization target, with every
other setting of ``groute-39``. They break the locked outline goal and
serve only to size a revision of the plan (scripts outside the project,
floorplan stage without its outline check):

=========  ===========  ===================  ========  ==========  ========  ========
Run        Utilization  Die (um)             Die area  Setup (ns)  Overflow  Wire (m)
=========  ===========  ===================  ========  ==========  ========  ========
groute-39  46.06%       2,525.52 x 1,683.68  4.25 mm2  -0.033      71,059    6.50
groute-40  40.05%       2,578.56 x 1,719.04  4.43 mm2  -0.032      59,834    6.35
groute-41  36.10%       2,623.44 x 1,748.96  4.59 mm2  +0.022      44,101    6.07
=========  ===========  ===================  ========  ==========  ========  ========

Utilization is the floorplan stage's figure, and setup is after the tree
(``cts-25`` and ``cts-26``). Because the SRAMs keep their size, 8% more die
gives the interior 28% more placeable area, yet the overflow fell by only
38%. Most of it stays on met1 and met2 (14,066 and 22,794 in ``groute-41``)
while met3 and met4 carry 37% and 24% of their capacity, so the added rows
widen the bands too little for the local wire round the cells. A
least-squares line through the three points reaches zero near 19%
utilization, which would take about 40% more die. That is an
extrapolation, not a run.

Cause
-----

The interior holds every standard cell and every signal wire. After the
tree the nets need 3.1 to 3.4 m of wire by their half perimeters, and the
router needs 6.5 m or more to connect them inside an interior that it fills
to between 80 and 120% almost everywhere. No bank position, placement
density or derating tried here leaves it below its capacity. The ring as
planned, at 46% utilization of the locked outline with signals on met1 to
met4, holds the cells but not their wire, and the probes show that a
slightly larger outline does not change that. A route needs a different
arrangement of the floorplan, with wider bands where the buses run, or
markedly less wire from the netlist. Either is a change of the plan and of
the locked outline goal, so the flow stops at global route until the plan
is revised.
