Middle row: the turned arrangement at the platform's derating
=============================================================

The trials of ``runs/middle-row-1.rst`` left both arrangements of the
middle row far over their tracks at a derating of 0.5. In ``groute-53``
the derated resources of met1 to met4 were 563,782 tile edges against a
demand of 692,735. The least demand that any route of this record
reached is 422,124 (``groute-73``, at 0.2, with little detour). Its
floorplan leaves 582,307 at 0.5 (``groute-75``), so even that demand takes
72% of every derated track, averaged over the whole die, SRAMs' edges and
halos included, and at 0.5 it overflows by 210,522.

The sky130hd platform of the installed flow derates met1 to met4 by 0.2
(its ``FASTROUTE_TCL``), and 0.5 is the flow's default only for a platform
without one. The trials below are therefore judged at 0.2. The groute
stage keeps 0.5, since no detailed route of this block has converged at a
lower figure. All routes here are trial global routes of the ``groute``
stage without the clock nets' non-default rule (see
``runs/middle-row-1.rst``), on the chosen netlist (commit 961d851 with
the mapping of commit dde7b6e), at four threads.

Row arrangement at 0.2
----------------------

The row arrangement's last tree (``cts-34``) overflows by 48,472 at 0.2
(``groute-56``) and by 102,975 at 0.45, 0.35, 0.1 and 0.1
(``groute-57``), where met1 keeps more margin. Its passages are the
limit. The placed design crosses the middle row with about 424 nets, and
three passages of 43 um carry 336 tracks at 0.2 and 420 with no derating
at all. The placement also splits the units across the row, which the
plan does not: 246 of the spectral multiplier's 986 registers stand
north, 144 of the combiner's 279 south, and at the north channel's worst
cut 182 of 433 nets are the spectral multiplier's own. A partition that
held each unit on its side did not lower the crossings
(``runs/middle-row-1.rst``), so the row arrangement cannot carry them at
any derating that the router could realize.

Turned arrangement
------------------

The turned arrangement's three passages are 219 um wide. Its limits are
the neck above grid3, through which the corner east of grid2 reaches the
north channel, and the channels' centres. Each trial changed the floorplan
or the placement for a cause read off the one before.

=========  ==========================================  =========  =======  ==========  =========
Runs       Change                                      Wire (m)   Setup,   Overflow    Usage
                                                                  tree     at 0.2
=========  ==========================================  =========  =======  ==========  =========
place-53,  none (``runs/middle-row-1.rst``)            2.865      -0.935   65,828      67.8%
groute-58
place-58,  corner fenced for the APB side, report      2.870      -0.193   120,954     74.2%
groute-59  pins in the gap between grid1 and grid2,
           placement derated by 0.2
place-60,  corner fence down to grid3's halo, grid3    2.410      -0.062   44,070      59.7%
groute-60  lowered, placement derated by 0.5 again
place-63,  met4 straps at 54.28 um, report gap 80 um   2.816      -0.172   70,763      64.9%
groute-63
place-65,  placer's density held to 0.62               2.340      -0.030   26,938      53.5%
groute-64
place-66,  and one site of padding in global           2.646      -0.019   49,806      60.2%
groute-65  placement
place-67,  place-65 with no rows in the row gaps       2.436      -0.170   47,888      58.4%
groute-66
place-68,  place-67 with the north channel 198 um      2.443      -0.206   47,817      59.2%
groute-67  high and the south one 196 um
place-70,  place-67 with the report pins in the gap    2.567      -0.104   98,033      65.6%
groute-68  between grid0 and grid1, widened to 80 um
=========  ==========================================  =========  =======  ==========  =========

Setup is the worst ss slack after the tree and its repair (runs
``cts-37`` to ``cts-44``), against -0.159 ns for the row arrangement
(``cts-34``). Hold at ff stayed between +0.029 and +0.052 ns.

Causes and fixes, in order:

* The corner. In ``place-53`` the placer drew the registers and their
  fan-out into the corner, and 397 nets met the neck's 114 tracks. The
  corner is now an exclusive fence that holds the 89 registers on
  ``apb_pclk`` and the 128 cells between them and the east pins. In
  ``place-60`` the neck was no longer among the four worst cuts of either
  channel.
* Where the report pins stand moves the tracker. With the pins back on
  the corner's north edge (``place-61``, not routed) the wire rose to
  2.900 m and 326 nets met the neck, so they stand in the gap between
  grid1 and grid2.
* The placer's routability loop. At 0.2 (``place-58``) and in
  ``place-61`` and ``place-63`` it inflated the cells by 83 to 99% and
  raised the density to 0.89 to 0.97, which packed the rest and lengthened
  the wire by a fifth. In ``place-60`` it gave up at its first check and
  kept no inflation. Held to a density of 0.62, it kept none in
  ``place-65`` and ``place-67`` either.
* The report gap. At 40 um its met2 stood at 103% of its tracks in
  ``groute-60``, so it is 80 um wide. In ``place-65`` it held 776 cells,
  245 of them the tracker's flops, on the 40 um of rows between the
  halos.
* The met4 straps at twice the chip grid's pitch gave the router 4% more
  resources (904,810 tile edges in ``groute-60``, 941,198 in
  ``groute-63``).
* Padding made it worse (``place-66``), and padding in the detailed
  placement stopped the placer with signal 11 (``place-64``).

``place-67`` removed the rows from the gaps of the north and south rows,
so that they would carry wires only, and the overflow rose from 26,938 to
47,888. The placement repeats exactly (``place-69``, the same flow at five
threads in place of seven, gave the same 2.436 m), so the rise is the
change's own: the gap's cells went into the north channel, which is the
tighter of the two. The rows in the gaps stay. Neither a taller north
channel (``place-68``) nor the report pins in the first gap
(``place-70``) helped on that floorplan, and neither was carried over.

Passages of unequal width
-------------------------

In ``groute-69`` (``place-71``, the changes of ``place-65`` in the flow
as committed) the tiles over 100% lay round bank1: in the north channel
from x = 1,200 to 1,800 um and in the gap between grid1 and grid2, in the
passage between the banks, and in the south channel from x = 1,000 to
1,400 um, with their overflow spilled over grid2 and replica A, where the
SRAMs leave no tracks. Of the tiles outside the SRAMs, 17% stood over 100%
in the middle third of the die and 2 to 4% in the west and east thirds.
The outer passages carried 204 and 168 nets and the one between the banks
407. The butterfly, the spectral multiplier's writes and the combiner
gather round both banks, so the passage between them was widened at the
outer ones' expense, by a spread S taken from each:

=========  =======================  =========  =======  ==========  =========
Runs       Passages (um)            Wire (m)   Setup,   Overflow    Usage
                                               tree     at 0.2
=========  =======================  =========  =======  ==========  =========
place-71,  219.42, 219.42, 220.78   2.340      -0.030   26,938      53.5%
groute-69
place-72,  179.86, 298.54, 181.22   2.287      -0.250   8,533       48.2%
groute-71  (S = 40)
place-73,  139.84, 378.58, 141.20   2.246      -0.207   7,134       47.1%
groute-72  (S = 80)
place-74,  99.82, 458.62, 101.18    2.237      -0.073   2,311       44.7%
groute-73  (S = 120)
place-75,  as place-73, north       2.247      -0.136   6,364       46.7%
groute-74  channel 204 um, south
           189 um
place-76,  59.80, 538.66, 61.16     2.257      -0.045   5,120       46.1%
groute-76  (S = 160)
place-77,  as place-74, north       2.252      -0.072   3,231       45.4%
groute-77  channel 204 um, south
           189 um
=========  =======================  =========  =======  ==========  =========

With S = 120 the outer passages carry 56 and 85 nets (35% and 52% of
their tracks at 0.5) and the middle one 562 (75%). The channels' worst
cuts fall to 509 nets in the north channel and 508 in the south one, and
the overflow that is left lies in the north channel above bank1's west end
and the report gap (x = 1,400 to 1,600 um) and in the south channel below
it. A taller north channel took 11% off at S = 80 (``place-75``) but
added 40% at S = 120 (``place-77``), and S = 160 more than doubled the
overflow (``place-76``). Of the spreads tried, 120 um is the best.

Choice
------

The turned arrangement is adopted with the changes of ``place-65`` and a
spread of 120 um (``place-74``): the corner fence down to grid3's halo,
grid3 lowered, the report pins in an 80 um gap between grid1 and grid2
that keeps its rows, met4 straps at 54.28 um, the routability loop held to
a density of 0.62, and passages of 99.82, 458.62 and 101.18 um. The flow
as committed builds the same floorplan as ``place-74``, and its placement
repeats exactly at a fixed netlist and flow (``place-69``, ``place-71``).
It routes globally with 2,311 overflow at 0.2 (``groute-73``) and 210,522
at 0.5 (``groute-75``), and stands at -0.073 ns of setup at ss and
+0.048 ns of hold at ff after the tree (``cts-48``). With 60 of the
router's extra iterations in place of 20, the same tree overflows by 724
at 0.2 (``groute-78``, 14.6 minutes). Allowed 150, the router stopped
after 64 with 707 left:

.. code-block:: text

   [WARNING GRT-0230] Congestion iterations cannot increase overflow, reached the maximum number of times the total overflow can be increased.

So more iterations alone do not remove the rest (``groute-79``).
``scripts/check_floorplan.tcl`` passes on ``place-74``. Its new rules
were seen to fail on bad input: the north row's gap widths on
``place-60`` (gaps of 40.00 and 40.00 um for 40.00 and 80.00), the
passages' spread on ``place-71`` (the middle one 0.00 um wider for
358.80), and the corner's fence and registers on a copy of ``place-65``
with one register of the fence swapped for one of ``u_regs``.

.. image:: groute-69.png
   :width: 480

Congestion at 0.2 with equal passages (``groute-69``), tiles shaded by
the router's usage over capacity, SRAMs in blue.

.. image:: groute-73.png
   :width: 480

Congestion at 0.2 with a spread of 120 um (``groute-73``). The overflow
that is left sits round the west end of bank1, below the report gap.

.. image:: groute-70.png
   :width: 480

Equal passages at 0.5 (``groute-70``). At 0.5 they overflow by 246,381,
against 263,723 for the row arrangement (``groute-53``).

Not run
-------

No detailed route ran, since no global route reached zero overflow, and
no trial ran the groute stage with the clock nets' rule or its antenna
repair. Each figure is one placement at four to seven threads, and
``place-69`` and ``place-71`` showed that a placement repeats exactly. The
spreads were tried only on this netlist and outline. The placement stage
of ``place-61`` stopped at its last report line with ``invalid command
name "ir/4_place.rpt"`` after it had written its database. The same
script ran clean in every other trial, and the cause is not known.
