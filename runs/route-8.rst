Dense spots, grid3's top edge and the converging route
======================================================

``route-7`` (``runs/route-6.rst``) came down to 2,627 violations after 13
iterations and was still converging when it was stopped. Most of its
violations stood in two places: the NCO's sine table in the south
channel, and the north channel at the end of the passage between the
banks, where the electrical repair's buffers had raised the cells' share
of some 40 um bins to 0.9. This record gives the two placement changes
aimed at them, the move of grid3 that removed the global route's last
overflow, a trial of the antenna repair that was not kept, and the runs
of the flow on them.

All runs here are at eight threads but the trial routes ``route-11`` and
``route-13`` (seven), from the netlist of commit 961d851 (44,648 cells)
on the turned arrangement. ``place-83`` ran from a copy of
the working tree; the rest are ``make`` in their own build folders, and
``place-85`` and ``place-86`` in clean checkouts of commits 3ede849 and
a14e45f.

The tables
----------

The NCO's phasor and the FFT's twiddle each read two quarter-wave tables
(``acq_sine_rom``), which synthesis maps to decoders of small gates. The
fan-in of the 64 output registers of both phasors, back to the registers
before them, holds 2,304 cells on 10,574 um2 (728 ``nand2_1``, 272
``nand3_1``, 249 ``o21ai_0``, 243 ``nor2_1``, 194 ``inv_1``, 171
``a21oi_1`` and others). In ``place-78`` the NCO's tables stood in five
40 um bins of the south channel at 0.45 to 0.6 of their area in cells,
like the logic round them, but with 485 to 557 signal pins a bin against
a mean of 244, and after ten iterations of ``route-7`` those five bins
held 2,685 of its 4,455 violations, 2,637 of them met1 and met2 shorts
and spacing, most between the tables' select nets. The FFT's tables stood in
the north channel above bank0's east end (x = 760 to 960 um), with 222
violations.

The detailed placer reads a padding for single instances, but the global
placer does not: with ``set_placement_padding -instances`` on 9,702 cells
its movable area stayed at 420,601 um2. ``flow/tables.tcl`` therefore
gives each table cell, for global placement only, the narrowest drive of
its own function that is at least twice as wide (``nand2_4`` for
``nand2_1``, for example), and its own master back afterwards. The tables
then take 28,905 um2 in the placer's count, and spread over about two and
a half times their own area.

The repair's buffers
--------------------

``flow/place.tcl`` had dropped the buffers of the timing-driven placer's
virtual repair (``-keep_resize_below_overflow 0``) since ``ring-1``, where
its pass at an overflow of 0.19 inserted 19,342 buffers on the netlist of
89,503 cells. On this netlist that pass inserts 2,671. Dropped, the same
buffers came back in the electrical repair after placement (2,664 in
2,736 nets), where the long nets leave the SRAMs and the passages, and
``place-82`` had a 40 um bin at 0.91 of its area in cells, 0.19 of it
buffers. Kept at 0.2, the placer spreads them with the rest, and the
repair after it inserts 928 buffers in 463 nets.

=========  ===============  ======  =========  ========  ======  ==========
Run        Change           Wire    Setup at   Fullest   Tree's  Overflow
                            (m)     ss (ns)    bin       setup   (run)
=========  ===============  ======  =========  ========  ======  ==========
place-78   none             2.246   -3.458     0.84      -0.006  111
                                                                 (groute-95)
place-82   tables           2.293   -3.579     0.91      -0.238  161
                                                                 (groute-101)
place-83   tables and       2.173   -0.950     0.74      -0.183  64
           kept buffers                                          (groute-102)
place-84   both and grid3   2.175   -1.691     0.76      +0.057  0
           on the tiles                                          (groute-103)
=========  ===============  ======  =========  ========  ======  ==========

Wire is the half-perimeter after legalization, setup the worst slack at
ss after placement and after the tree (``cts-56`` to ``cts-58``), and the
fullest bin the largest share of a 40 um bin's area in cells after
placement. ``groute-101`` took 34 minutes; ``groute-102`` and
``groute-103`` 3 min 26 s and 2 min 50 s. The flow takes both changes
(commit 3ede849).

grid3's top edge
----------------

Of the 20 tiles over capacity in ``groute-102``, 16 lay at grid3's top
edge (y = 1,138.5 to 1,159.2 um, x = 2,104 to 2,436 um), with no capacity
and a usage of one, on the nets ``net50`` to ``net54`` and ``net120``.
These tie off the second port of grid3, whose pins lie on that edge
(``addr1[4]`` at x = 2,127.4 um, y = 1,157.7 to 1,158.8 um), and their
tie cells stand up to 132 um away in the neck above grid3. grid3 stood
as low as its halo and the met5 straps allowed, with its top edge at
1,158.78 um, 6.48 um above a tile line, so the pins' tile row lay under
the SRAM's obstruction and the router took those nets through the SRAM.
The other four tiles lay in the north channel at x = 1,483 to 1,497 um,
each over by one.

``flow/floorplan.tcl`` now raises grid3 to the first position whose top
edge lies 0.6 um above a tile line and whose supply bands clear the met5
straps, as the other SRAMs' top edges do: 1.02 um up, to 1,159.80 um
(``place-79`` and ``place-80`` had tried the same position on the old
placement). ``groute-103`` then has no overflow on any layer (commit
ffe9446):

::

   met1            304347        131257           43.13%             0 /  0 /  0
   met2            297950        123619           41.49%             0 /  0 /  0
   met3            241400         97149           40.24%             0 /  0 /  0
   met4            160872         32535           20.22%             0 /  0 /  0
   Total          1004569        384560           38.28%             0 /  0 /  0

Antenna repair
--------------

In ``groute-102`` and ``groute-103`` the antenna repair stopped with
DPL-0036 in its second iteration, when its own legalization could not
place 17 and 10 of its diodes, and the stage's fallback legalized them with the flow's reach and
removed those more than 20 um from their pins (17 and 10). By the
router's count 1,076 nets broke the ratio after the global route, 814
after the jumpers, 351 after 3,215 diodes and 246 when it stopped.

``groute-104`` (commit ffe9446, on ``cts-58``) started the repair again
after the fallback, up to three more times. The nets over the ratio went
from 246 to 118, 46, 31 and 34, with 586, 319 and 247 more diodes, but
some nets took up to 88 diodes, and the incremental reroutes left
detours of 200 to 300 route guides on nets of two or three pins 40 um
long: the worst setup at ss after the global route fell from -1.725 ns
to -64.010 ns. Commit a14e45f runs the repair once again. ``groute-106``
repeats ``groute-103`` to the last digit with it.

Detailed routes
---------------

``route-8`` (the clean checkout of commit 3ede849, the placement of
``place-83``) ended its first iteration with 51,190 violations and was
stopped in its second, when the move of grid3 made it obsolete.

``route-9`` is ``make route`` on ``groute-106`` at eight threads, with the
router's default of 64 iterations:

=========  ==========  ========  =========
Iteration  Violations  Minutes   route-7
=========  ==========  ========  =========
0          54,425      6.6       69,209
1          38,903      7.5       52,087
2          37,280      7.3       49,722
3          12,608      8.6       24,807
4          4,298       4.7       15,605
5          2,467       2.7       11,328
6          1,351       2.5       9,366
7          895         2.0       7,766
8          662         2.0       6,806
9          501         5.2       6,208
10         308         16.3      4,455
11         254         25.0      3,304
=========  ==========  ========  =========

The router's report after iteration 5 spreads its 2,467 markers over the
channels, at most 146 in any 40 um bin; the tables are no longer among
the densest. After iteration 10, 186 of the 308 markers stand along the
inner edges of the two turned SRAMs, grid3's west edge (x = 2,045.8 to
2,046.7 um) and capture's east edge (x = 425.9 to 426.3 um), and after
iteration 11 the violations were 179 met4 spacing, 27 met4 shorts, 5
met4 minimum-area, 34 on met3 and 9 on met1 and met2. Iterations 10 and
11 took 16 and 25 minutes, for 193 and 54 violations, with one to three
threads busy through most of them.

The turned SRAMs' pins are the SRAM's bottom-edge pins turned through a
quarter: met4 stubs 1.06 um long and 0.38 um wide that lie across the
edge, one every 1.0 to 6 um, in slots of the LEF's met4 obstruction,
which begins 0.62 um inside the edge. The flow's own obstruction leaves
a 1.5 um band along every SRAM edge for the pins. Along a top or bottom
edge met4 runs across the band, but along the turned SRAMs' east and west
edges it runs along it. The markers there lie 0.39 to 0.62 um inside
the edge, against the LEF's obstruction and the pins of other nets, which
points to met4 wires or via pads that the router put into the band along
the edge; the routed geometry itself was not read, since no run reached
a database.

``route-10`` is the detailed route of ``make signoff`` in the clean
checkout of commit a14e45f (``place-86``, ``cts-60``, ``groute-107``,
which repeat ``place-84``, ``cts-58`` and ``groute-103`` to the last
digit). It gave ``route-9``'s figures to the last violation through
iteration 11, and then 253 after iteration 12, which took 27.5 minutes:
184 met4 spacing, 25 met4 shorts, 5 met4 minimum-area, 30 on met3 and 9
on met1 and met2. With one violation removed in an iteration of half an
hour, it was stopped in iteration 13 as stalled, and with it the rest of
``make signoff``. The router writes its database only at its end, so no
routed database of this run exists.

Trials at the turned SRAMs' pin edges
-------------------------------------

Two trial routes of ``groute-106``'s database, from a script outside the
flow, put met4 obstructions along the pin edges of capture and grid3
before the detailed route, between the pins with 0.3 um clear of each:
``route-11`` (seven threads) from the edge to 0.62 um inside it, where the
LEF's own obstruction begins, and ``route-12`` (eight threads) from 0.4 um
outside the edge to 0.62 um inside. Both made that class worse. In the
router's report after iteration 5, ``route-9`` had 238 markers within
the 10 um columns of those edges (201 met4, 37 met3), ``route-11`` 400
(226 met3, 174 met4) and ``route-12`` 410 (257 met3, 153 met4), 125 of
them against the new obstructions: the router's shapes at the pins reach
more than 0.3 um beyond a pin's 0.38 um side.

=========  ==========  ==========  ==========
Iteration  route-9     route-11    route-12
=========  ==========  ==========  ==========
0          54,425      54,586      54,679
1          38,903      39,079      39,103
2          37,280      37,654      37,663
3          12,608      12,436      12,329
4          4,298       4,655       4,518
5          2,467       2,293       2,381
6          1,351       --          1,637
7          895         --          1,191
8          662         --          966
=========  ==========  ==========  ==========

``route-11`` was stopped in iteration 6 and ``route-12`` in iteration 9.
Neither change went into the flow.

``route-13`` is the flow's detailed route of ``groute-106``'s database
stopped after seven iterations (``-droute_end_iter``, seven threads, from
a script outside the flow), so that its database could be read. It gave
``route-9``'s figures through iteration 6 (1,351). 238 of its markers lie
in the 10 um columns of the turned SRAMs' pin edges, 184 of them against
the SRAM, 0.39 to 0.62 um inside the edge. Read from its DEF, the router
reached 60 of the 214 signal pins on those edges with a met4 wire that
leaves the pin along the edge: for ``u_grid3.dout0[12]``, whose pin spans
x = 2,045.84 to 2,046.90 um and y = 769.10 to 769.48 um, it runs a 0.3 um
met4 wire on the track at x = 2,046.37 um from the pin to y = 770.10 um
and back west to a via to met3 at x = 2,045.62 um. Beside the pin's slot
that wire overlaps the LEF's met4 obstruction, which begins 0.62 um inside
the edge (x = 2,046.46 um), by 0.06 um. 12 pins are reached by a via to
met3 on the pin, and the rest otherwise. Along an upright SRAM's top or
bottom edge the same access runs straight out of the SRAM, which is why
only the turned SRAMs keep these markers. The fix, still to be found, has
to keep the router's met4 off the band beside the pins without crowding
the pins themselves, which the two trials above did.

Not run
-------

No detailed route of the third floorplan has reached zero violations, so
the finish stage, the ECO revision, extraction, the routed skew,
sign-off, DRC, LVS, the antenna check after routing and the static drop
have not run on it, and ``runs/layout.png`` still shows release 1.0.
``route-9`` and ``route-10`` were stopped without a database; only the
trial ``route-13`` wrote one, after seven iterations, and it was read
for the pin accesses above and nothing else.
