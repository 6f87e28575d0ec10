The SRAM ring: first placements and global routes
==================================================

The second floorplan (``doc/floorplan.rst``) stands the ten SRAMs round one
interior. Its floorplan stage gives 619 rows, a die of 2,525.52 x
1,683.68 um and 46.06% utilization by the plan's definition. On
``place-14`` the floorplan check passed 21 of 23 rules. The two fence rules
failed on tie cells that the second legalization had moved into the
fences, which led to the tie-cell rule below. Run on the placed database
of ``route-2``, the same check fails 7 rules (the north row's orientations,
capture, grid3, both fences, the neck count and the report pins), as a
check of the old floorplan should.

None of these runs was routed in detail. Every global route overflowed far
beyond what the detailed router can repair, so the flow stops at global
route on this floorplan for now.

Placer and legalizer faults
---------------------------

The first global placement with the two fences diverged::

   [INFO GPL-0015] Region area:                 58000.018 um^2
   [INFO GPL-0017] Fixed instances area:        62209.664 um^2
   [INFO GPL-0019] Utilization:                   -14.269 %
   [ERROR GPL-0307] RePlAce divergence detected

The placer counted the placement blockage of the keep-out and the ECO strip
(62,142 um2) against every fence, wherever it lay. The floorplan now leaves
those areas without rows only, and ``flow/place.tcl`` adds the blockages
after global placement. The fixed area of both fences then read 0.

Legalization with the fences crashed in the detailed placer's padding check
(signal 11 in ``dpl::PlacementDRC::checkPadding``) whenever the tie cells
had their one-site padding. Without padding it passed. ``legalize`` in
``flow/fences.tcl`` legalizes with the fences and no padding, then holds
every other cell, blocks the fences, lifts them, and legalizes the tie cells
alone with their padding. Tie cells stay out of the fences. Port buffers of
the report and tie cells of the north row's port 1 start at SRAM pins over
400 um from the nearest row, so both passes allow 600 um of vertical
displacement (DPL-0017 before).

Kept buffers of the timing-driven placer
----------------------------------------

``place-14`` kept the buffers of the timing-driven placer's second pass,
which ran at an overflow of 0.19::

   [INFO GPL-0107] Timing-driven: repair_design delta area: 110803.586 um^2 (+18.81%)
   [INFO GPL-1014] Final placement area: 704688.95 (+20.00%)

That pass inserted 19,342 buffers on wires that the spread had not yet
shortened. Utilization after placement was 58.05% (654,374 um2), and its
global route (``groute-18``, derating 0.45 / 0.35 / 0.15 / 0.10) overflowed
by 199,601 with 7.86 m of wire. ``flow/place.tcl`` now keeps none of those
buffers (``-keep_resize_below_overflow 0``). ``place-16`` came to 588,342
um2.

Global route
------------

``place-16``, its tree ``cts-9`` and ``groute-19`` are ``make groute`` from a
clean checkout of commit "Placement keeps no buffers of the timing-driven
placer's repair". The route overflowed on every layer::

   met1            334018        322029           96.41%            19 /  3 / 95784
   met2            313558        384876          122.74%             3 / 26 / 145469
   met3            239527        163739           68.36%            14 /  3 / 22425
   met4            165671        152321           91.94%             2 / 10 / 42099
   Total          1052774       1022965           97.17%            38 / 42 / 305777
   [INFO GRT-0018] Total wirelength: 9458582 um

Its HPWL after legalization was 3.84 m, against 9.46 m of routed wire, so
most of the wire is detour. The congestion map (``runs/groute-19.png``,
tiles of the congestion report shaded by overflow, SRAMs in blue) shows
most overflowing tiles over the SRAMs, where the horizontal capacity is
zero. The nets in them have every pin in the interior. For example, of the
nets most often reported over grid1, ``net30839`` joins cells at (629,
864), (852, 1224), (901, 1221) and (1487, 1229) um, all below the north
row, and was routed over grid1 because the band between the banks' tops and
the north row was full. The banks' island, 1,040 um wide in the middle of
the interior, leaves bands of about 145 um of rows above and below it, and
they carry the combiner's buses to the three grids of the north row, the
FFT read side, the registers and the tracker. These bands are the
channels of the first floorplan again, in the middle of the block.

Lower derating on the same tree did not remove it. The congestion report
of each run gives its two-dimensional overflow, summed over tiles:

==========================================  =========  =================
Derating met1 / met2 / met3 / met4          Overflow   2D overflow (a)
==========================================  =========  =================
0.30 / 0.20 / 0.15 / 0.05 (``groute-19``)   305,777    71,613
0.15 / 0.05 / 0.15 / 0 (``groute-20``)      n/r        32,969
0.10 / 0 / 0.05 / 0 (``groute-21``)         n/r        27,679
==========================================  =========  =================

(a) summed over the tiles of the congestion report. n/r: not recorded (the
trial routes ran without the router's summary).

``runs/groute-21.png`` is the map of the last row. At the route of
``route-2``'s settings the overflow still covers the north and south rows.

Banks centred or nearer the north row
-------------------------------------

The banks' island was placed with 58% of the free height below it
(``place-16``) and centred (``place-17``, ``BANK_SHARE=0.50``), with the
same scripts otherwise:

=====================  ==========  ==========  =========  ==========
Figure                 0.58        0.50        Run pair   Source
=====================  ==========  ==========  =========  ==========
HPWL after placement   3.84 m      3.93 m      16 / 17    DPL-0022
setup WNS after tree   -3.378 ns   -4.029 ns   cts-9/10   5_cts.rpt
global-route overflow  305,777     283,297     19 / 22    GRT-0096
2D overflow            71,613      67,899      19 / 22    report
=====================  ==========  ==========  =========  ==========

Neither routes. The nearer-north island kept the shorter wire and the
better slack, and stays the default. With buffers kept (``place-14`` and
``place-15``) the same pair gave 3.35 m and 4.20 m of HPWL and -4.79 and
-6.03 ns.

Other figures
-------------

The nets through the neck were 108 (``place-16``) and 109 (``place-17``),
below the limit of 120. ``groute-19`` stopped after the global route,
because the antenna repair's own legalization failed (DPL-0036) with the
route in that state, so it wrote no database. Setup after the tree missed
by 3.378 ns on the spectral multiplier's products, whose spectrum operand
crosses the south row from the spectrum SRAM's read registers, and the
tree's skew at the slow corner was 1.105 ns, grid3's clock pin the latest.
Neither was worked on, since the route decides first.

Routability-driven placement and the island's height
-----------------------------------------------------

``place-18`` to ``place-20`` repeat the placement with routability-driven
global placement, the island at 58%, 50% and 35% of the free height, and
the global route at ``route-2``'s derating (0.15 / 0.05 / 0.15 / 0). The
placer's own estimate of the route found more than half its tiles over
capacity and gave up its inflation::

   [INFO GPL-0042] Number of overflowed tiles: 48088 (53.85%)
   [INFO GPL-0051] Inflated area:              567653.250 um^2 (+97.37%)
   [INFO GPL-0053] Target density 1.3270 exceeds the maximum allowed 0.9900.
   [INFO GPL-0055] Reverting inflation values and target density from the iteration with minimum observed routing congestion.

=====================  =========  =========  =========  ==========
Figure                 58%        50%        35%        Source
=====================  =========  =========  =========  ==========
HPWL after placement   3.75 m     3.83 m     3.85 m     DPL-0022
nets through the neck  112        111        110        4_place.rpt
setup WNS after tree   -1.501 ns  -2.993 ns  -2.747 ns  5_cts.rpt
overflow               144,128    201,810    225,115    GRT-0096
routed wire            8.34 m     8.93 m     9.24 m     GRT-0018
=====================  =========  =========  =========  ==========

The island at 58% stays best and remains the default, but no height
routes. ``runs/groute-23.png`` is the map of its route: the overflow lies
over the north and south rows and in the bands, as in ``groute-19``. Routability-driven placement is not adopted, since the placer
reverted its inflation and the gain over ``groute-19`` follows the lower
derating (``groute-20``).

Where the rows are
------------------

The rows of ``place-16`` were summed by zone, taps in:

=============================  ==========  ===========  ===========
Zone                           Rows (um2)  Cells (um2)  Utilization
=============================  ==========  ===========  ===========
band above the banks           141,673     109,272      77.1%
band below the banks           204,471     134,200      65.6%
west of the banks              258,628     157,773      61.0%
east of the banks              277,658     177,714      64.0%
both fences                    232,120     9,383        4.0%
=============================  ==========  ===========  ===========

The plan's utilization (46%) counts the fences' rows as placeable, but the
corner and the sample strip hold only the APB end and the sample
registers, so the rest of the interior is at 65%, and the band above the
banks, which carries the combiner's buses to the north row, at 77%. The
channels of ``route-2`` held the same cells at about 55%.

The ring also needs more wire. Summed over the nets' pins after the tree,
the half-perimeter wire length is 2.78 m on ``cts-7`` (``route-2``'s first
floorplan) against 4.02 m on ``cts-9`` and 3.89 m on ``cts-11``: every
path from the south row to the north row runs round the island, and the
SRAMs' faces lie round the whole perimeter. The ring thus asks about 40%
more wire of fewer rows.

A trial with the corner fence cut to 120 by 200 um at the corner's
north-east end (``place-21``, scripts outside the project) placed 11,003
cells in the rest of the corner, and 554 nets then ran through the neck,
against the plan's limit of 120, so the fence is needed as planned. Even
with those rows its global route overflowed by 117,207 (7.67 m of wire),
with setup at -0.621 ns after its tree.

Next
----

The ring does not route with the logic that it has to hold in the rows
that are left round the banks. The next step is a change of the floorplan
plan, with its own review: for example banks that leave no band above
them, rows in the fenced corner that the neck can serve, or smaller halos
on SRAM edges without pins. The flow stops at global route until then.

A first trial of 10 um halos (rows cut 10 um from every SRAM, scripts
outside the project) stopped in placement (``place-22``): the placement
check found 801 tap cells outside the rows (DPL-0004). The row segments
west of the spectrum SRAM then reached past the ECO strip's edge and were
not removed with the strip. With every row that starts in the strip
removed, the trial ran through (``place-23``, ``cts-15``, ``groute-27``):

=========================  =====================  ==========
Figure                     20 um (cts-9, cts-11)  10 um
                                                  (cts-15)
=========================  =====================  ==========
HPWL after the tree        4.02 m, 3.89 m         3.42 m
setup WNS after tree, ss   -3.378 ns, -1.501 ns   -0.251 ns
skew after tree, ss        1.105 ns, n/r          0.385 ns
global-route overflow      305,777, 144,128       94,339
routed wire                9.46 m, 8.34 m         7.06 m
=========================  =====================  ==========

Every figure moved the right way, and the overflow fell by a third from
the best 20 um trial, but 94,339 is still far from a route
(``runs/groute-27.png``). Halos of 10 um keep the plan's utilization
figure, which counts 20 um, and give the 40 um gaps 20 um strips of rows,
which take taps. It is one part of the next floorplan, not a fix alone.
