Middle row: two arrangements at global route
============================================

The third floorplan puts the SRAMs in three rows, and the plan leaves the
middle row's arrangement to trials on the new netlist: capture, both banks
and grid3 in one row with three passages (``row``), or capture and grid3
turned at the west and east edges with the banks between them
(``turned``). Both were placed, given their clock trees and routed
globally on the chosen netlist (commit 961d851 with the mapping of commit
dde7b6e), at the flow's derating of 0.5 on every layer. Neither routes.
The row arrangement overflows less and stays the default.

Runs
----

=========  ==========  ===========  ==========  =========  =========  ==========
Trial      Placement   Clock tree   Global      Overflow   Usage of   Wire (m)
                                    route                  tracks
=========  ==========  ===========  ==========  =========  =========  ==========
row        place-50    cts-32       groute-49   262,933    122.6%     6.422
turned     place-53    cts-33       groute-50   281,422    129.5%     6.798
=========  ==========  ===========  ==========  =========  =========  ==========

Both placements have 62,507 and 62,840 cells (taps in) and 2.857 and
2.865 m of half-perimeter wire, so the global route's 6.4 to 6.8 m of wire
is mostly detour round full tiles. Setup at ss after the tree and its
repair is -0.296 ns (row) and -0.935 ns (turned).

The trial routes ran the groute stage's global route without the clock
nets' non-default rule, in a display-less GUI session that also dumps the
router's tile map (``scripts/route_heatmap.tcl`` with the rule taken off).
With the rule kept, the router drops it from one congested clock net at a
time and starts its 20 iterations again. On the stock script's netlist
(runs ``place-39`` and ``place-52``, trees ``cts-30`` and ``cts-31``),
the groute stage itself had restarted eleven times in 80 minutes
(``groute-47`` and ``groute-48``) and was stopped without a figure.

Wire budget
-----------

From the placement report (``flow/wire_budget.tcl``), tracks derated by
0.5. A passage carries the nets with pins on both sides of the middle
row; a channel cut counts the nets that span it.

==============================  ===============  ===============
Passage or cut                  row (place-50)   turned (place-53)
==============================  ===============  ===============
capture to bank0                100 on 70        171 on 357
bank0 to bank1                  173 on 70        272 on 357
bank1 to grid3                  151 on 72        210 on 359
worst north cut                 608 on 405       397 on 114
                                (x = 1,835)      (x = 2,135, end)
worst south cut                 522 on 462       180 on 123
                                (x = 1,215)      (x = 2,055, end)
==============================  ===============  ===============

In the row arrangement 424 nets cross the middle row against 212 derated
tracks, and the north channel carries 150% of its tracks. In the turned
one the passages are wide enough, but the corner east of grid2, with the
report, APB and scan pins and the logic that the placer draws to them,
reaches the rest only through the 52 um between grid2 and grid3, where 397
nets meet 114 tracks. That end of the north channel is the same neck that
failed the ring (R3-1).

Congestion maps
---------------

Tiles shaded by the router's usage over capacity, SRAMs in blue:

.. image:: groute-49.png
   :width: 480

Row arrangement (``groute-49``). The router's tile figures put 7,722
tiles of the logic at 80 to 100%, 16,505 at 100 to 120% and 4,058 above,
with the worst in the north channel over bank1 and grid3 and in the south
channel below bank0.

.. image:: groute-50.png
   :width: 480

Turned arrangement (``groute-50``): 4,540 tiles at 80 to 100%, 17,266 at
100 to 120% and 6,169 above, worst in the neck east of bank1 and along
the south channel.

In both, about 42,000 tiles over the SRAMs carry wire. The SRAMs' LEFs
obstruct 97 to 99% of met1 to met4, so these tiles have almost no tracks,
and every wire there is overflow that the router found no room for in the
channels and passages. The detailed router cannot follow it there (run
``route-5`` crossed the macros' met1 about 100,000 times), so it is real
demand that the passages and channels would have to carry.

Lower derating
--------------

The same tree of the row arrangement was routed with lower derating, to
see how far the tracks fall short:

=========  ===========================  =========  ========  ========
Run        Derating met1 to met4        Overflow   Usage     Wire (m)
=========  ===========================  =========  ========  ========
groute-49  0.5, 0.5, 0.5, 0.5           262,933    122.6%    6.422
groute-51  0.3, 0.3, 0.3, 0.3           121,991    82.3%     5.949
groute-52  0.45, 0.3, 0.2, 0.2          142,336    85.6%     6.059
=========  ===========================  =========  ========  ========

Even at 0.3, where no detailed route of this block has shown that the
router realizes the tracks, the overflow stays above 100,000. No lower
derating was adopted.

Lower utilization
-----------------

The same netlist was placed in the row arrangement on larger outlines, with
the floorplan stage's utilization target changed in a scratch copy of
``flow/floorplan.tcl`` (not committed), and routed globally as above at
0.5:

==========  ===========  =====================  =========  =========  ========
Runs        Utilization  Die (um)               Passages   Overflow   Usage
==========  ===========  =====================  =========  =========  ========
place-55,   45.84%       2,476.56 x 1,651.04    43.24 um   263,723    122.9%
groute-53
place-56,   40.09%       2,521.44 x 1,680.96    57.96 um   226,190    110.0%
groute-54
place-57,   33.96%       2,582.64 x 1,721.76    78.66 um   189,275    99.3%
groute-55
==========  ===========  =====================  =========  =========  ========

The SRAMs take most of the die, so 12 points of utilization add only 9%
of die area, and the overflow falls by 28%. At 34% the north channel's
worst cut still carries 718 nets on 481 tracks and the passages 405 nets
on 385 (``place-57``). A larger outline alone does not route this
netlist at the flow's derating. Setup at ss after the tree was -0.365 ns
and -0.103 ns (``cts-35``, ``cts-36``).

Channel partition
-----------------

A partition was tried on the stock netlist in the row arrangement (run
``place-54``): the registers of the units that the plan assigns to one
channel were held on its side, every other cell went with the registers
that it feeds, a greedy pass moved single cells while that cut fewer nets,
and the north side became an exclusive fence for a second, timing-driven
placement. It crossed the middle row with 443 nets against 441 without
it, raised the half-perimeter wire from 2.81 to 3.59 m, and the placement
check stopped with a range error in the fenced legalization. The script
was not kept. Without it, the placer already keeps most of each unit on
its side (stock netlist, ``place-39``): 564 of the spectral multiplier's
649 registers south, 369 of the FFT's 391 and all of the combiner, tracker
and registers north. Traced back and forward to the nearest registers, the
crossing nets are the FFT's write data to the banks (about 70 nets in
``place-39``) and, once each unit stood wholly on its side in
``place-54``, the registers' settings of the NCO and the spectral
multiplier (96), firmware's windows to capture and the replicas (109) and
the sequencer's controls (about 30).

Choice and what is open
-----------------------

The row arrangement is kept: it overflows by 7% less, and its corner east
of grid2 opens onto the north channel over its whole width instead of
through a neck. In ``place-50`` the 23 um of rows between the halos of
each passage held 1,373 cells, so the floorplan now removes those rows,
and it obstructs each SRAM on met1 to met4 over its whole area but its
pin edges, so that no router uses the slivers that the LEFs leave. The
same netlist on that floorplan (runs ``place-55``, ``cts-34`` and the
trial ``groute-53``) placed at -4.135 ns, stood at -0.159 ns after the
tree, and overflowed by 263,723 with 6.476 m of wire: the overflow over
the SRAMs stayed, so it was overflow and not use of the slivers.

At 46% utilization and a derating of 0.5 the global route's demand
exceeds the derated tracks of both arrangements by 23 to 29%, most of it
as detours through the passages and the north channel. Nothing short of
fewer crossing nets or wider channels and passages removes that. The
milestone's route without overflow is therefore not reached, and the next
work is:

* the settings of the NCO and the spectral multiplier held in registers
  south of the middle row, so that only firmware's writes cross it
* a detailed route of the row arrangement at a lower derating, to learn
  what the router realizes in these channels
* fewer and shorter wires between the channels in the RTL's structure,
  since a lower utilization removes only part of the overflow (see
  `Lower utilization`_); the outline and utilization are the plan's to
  decide
