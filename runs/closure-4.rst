Closure of the third floorplan, fourth round
============================================

``route-39`` missed setup at ss by 1.973 ns inside the spectral
multiplier's rotation, and its shorts, DRC markers and 12 of its 14
router check markers stood at one spot, the 48 um gap between
replica_b's top edge (y = 428.4 um) and grid3's bottom edge
(y = 476.7 um). This round empties the rows behind that gap and adds a
clock balancing round after the groute stage's repairs.

The pocket below grid3
----------------------

The rows east of grid3's west edge (x = 2,049.2 um) and below it, above
replica_b and in the gap east of it, reach the rest of the core only
through that gap. Global placement had put 1,204 cells there, 967 of
them the spectral multiplier's and 331 of them ``u_rotation``'s, so 204
nets crossed the gap after placement and 238 after the groute stage, on
about 177 derated tracks. The placement report's wire budget already
showed the cut at x = 2,055 um at 106%. The global route's overflow of
``groute-160`` stood there (89 of 112 in 85 tiles, 71 of them over the
SRAMs' corners), and ``repair_design``, which reads the global route,
placed its wire buffers along the detours: 158 of the stage's 303 new
``wire`` buffers stand more than 100 um outside their net's pin box.
Of the 122 signal nets routed at more than twice their half-perimeter
and 500 um, 61 are true detours (101 mm of extra wire), and 42 of those
cross one of the two overflow spots. The die's margin carries 25.5 mm
of signal wire under replica_b and 16.6 mm over grid2. On the worst
path three detoured hops take 6.1 ns.

On a copy of ``cts-87``, an incremental placement of the pocket's cells
with a hard blockage over the pocket took a five-iteration global route
from 681 to 43 to 46 overflow and emptied the spot, against the same
procedure without the blockage. A routing obstruction in the die's
margin alone raised the overflow from 300 to 707, since the margin
carried real demand, and it is not used. Soft blockages at the foot of
the report gap, the second spot, moved its overflow into the north
channel (286 and 763), and that spot stays.

The second placement pass now blocks the pocket, and the blockage is
removed before the read registers are placed beside their pins, so
replica_b's read registers east of x = 2,049 um and the SRAM input
buffers still stand in it (commit b852492).

Balance after the repairs
-------------------------

The groute stage's repairs took the balanced core tree from 0.368 to
0.723 ns at ss in ``groute-160``, with the NCO's registers earlier by
0.4 ns, and routed it was 0.752 ns. The delay cell rounds now run once
more after the last repair, followed by a sizing pass for setup and a
hold repair (commit b852492).

Runs
----

``place-117`` to ``route-40`` and ``eco-6`` are ``make`` of commit b852492
at 14 threads on the floorplan and power grid of ``route-39``'s build,
whose stages were unchanged. The placement has 62,672 cells and
482,808 um2 (``place-116``: 63,010 and 488,267), an HPWL of 2.195 m
(2.280 m) and -2.619 ns of setup at ss on the placement's estimate
(-2.020 ns). The wire budget's worst south cut, 106% at x = 2,055 um in
``place-116``, no longer appears among the four worst cuts, which are
all at or below 74%. The tree meets setup within 0.027 ns and hold at ff
by 0.035 ns, with 0.351 ns of skew at ss (``cts-88``).

The groute stage's first route of 60 iterations left 46 of overflow, and
the stage ended with 79 congestion markers (``groute-160``: 112), 72 of
them in the north channel at the mouth of the report gap. By the stage's
own report:

==================================  ======================  ======================
Figure, groute stage                ``groute-160``          ``groute-161``
==================================  ======================  ======================
setup at ss, before repair          -10.134 ns              -1.249 ns
setup at ss, end of stage           -0.807 ns               +0.322 ns
hold at ff, end of stage            -0.023 ns               +0.051 ns
slew / capacitance pins over        258 / 19                241 / 10
core skew at ss, after repairs      0.723 ns                0.683 ns
core skew at ss, end of stage       0.723 ns                0.368 ns
nets over the antenna ratio         18                      11
==================================  ======================  ======================

The balancing round after the repairs inserted four delay cells and took
the skew from 0.683 to 0.368 ns. The NCO's registers again came out
earliest after the repairs, as in ``groute-160``, and why the repairs
move them was not examined. The router's violations after each of its 17
passes were 50,503, 34,253, 32,522, 8,398, 2,532, 1,246, 793, 471, 400,
315, 168, 85, 60, 57, 57, 57 and 45 (``route-39``: 59). All 45 are met4
spacing markers at the turned SRAMs' pin edges, which the route stage
straightens (67 wires), and the router's check after the finish stage
found none (``route-39``: 14).

The ECO revision's route stopped in the router's pin access on a pin
that the ECO had not touched (DRT-1231 on ``u_regs.rate_reg[40]/RESET_B``,
whose net is ``net9399``). The ECO stage now releases the wires of such
a pin's net and routes again (commit 94d1f5c), and ``eco-6`` released
that one net and ended with no violation.

Sign-off
--------

``make signoff`` judged both revisions with the pending rows of
``route-39``:

====================================  ======================  ======================  ======================
Figure, by the command                ``route-39``            ``route-40``            ``eco-6``
====================================  ======================  ======================  ======================
setup at ss, func                     -1.973 ns (16),         -1.889 ns (33),         -1.891 ns (33),
                                      TNS -12.36 ns           TNS -23.41 ns           TNS -23.41 ns
hold at ff, both modes                -0.057 ns (2)           +0.025 ns               +0.027 ns
slew pins over, ss / tt / ff          460 / 192 / 130         527 / 88 / 61           527 / 88 / 61
capacitance pins over, ss / tt / ff   19 / 7 / 4              11 / 6 / 2              11 / 6 / 2
nets over the antenna ratio           157                     120                     121
routing shorts and markers            8 and 5                 none                    none
LVS                                   5 shorts                clean                   clean
DRC markers                           4 (m2.2)                none                    none
core-domain skew, ss / tt / ff        0.752 / 0.436 / 0.323   0.408 / 0.243 / 0.171   0.404 / 0.241 / 0.170
(``scripts/clock_skew.tcl``)
power, IR drop on VSS                 93.87 mW, 0.71%         93.75 mW, 0.71%         93.75 mW, 0.71%
wire length                           3.00 m                  2.88 m                  2.90 m
sample inputs / report outputs,       +4.685 / +4.570 ns      +4.623 / +4.000 ns      +2.770 / +2.595 ns
setup at ss (``make port-slack``)
====================================  ======================  ======================  ======================

Both verdicts read SIGNOFF FAIL, each on ``routing`` and ``lvs`` alone,
which passed every item and failed only because the pending rows of
``route-39``'s shorts still listed them. Those rows, the row of the
base's DRC markers and the row of the core-domain skew are gone, and the
rest name ``route-40``. With the new rows, ``signoff run --only
routing,lvs,slack`` read PASS, PASS and OPEN on each revision (SIGNOFF
PARTIAL). The full run was not repeated with the new rows. The bench, coverage, equivalence, the RTL check,
structure, crossings, gate-level simulation, parasitics, power, IR,
clocks, SDC and the floorplan checks pass, and so do the bridge's reset
bench, the scan shift and four-state reset simulations and the skew
script at every corner and mode. The ECO revision adds 25 diodes and
moves no cell (0.037%).

Setup now misses around grid2 rather than in the spectral multiplier.
The five worst paths are firmware's window writes into grid2 (-1.889 ns,
from ``u_regs.host_sel[0]`` to ``din0[23]``) and the combiner's grid
writes from grid2's read registers (-1.078 ns). On the worst, the
buffer ``place6923`` drives 1,040 fF of wire into the SRAM input buffer
``sram_input11208``, whose input then has 9.5 ns of slew, the worst slew
and load of the layout. The groute stage had ended at +0.322 ns on its
own route, so the detailed route lengthened these nets, and the picture
shows wires in the die's top margin over grid2 and none left under the
south row.

The report gap's mouth
----------------------

The spot that remains is the north channel at the mouth of the gap
between grid1 and grid2, x = 1,449 to 1,511 um. On ``groute-161``'s
database 64 of the 72 congestion markers (71 of 79 overflow) stand there,
25 of them in one column at x = 1,483 to 1,490 um with 403 of usage on
372 of capacity. About 500 nets cross x = 1,487 um on met1 or met3, and
the 670 cells between x = 1,440 and 1,520 um are mostly the tracker's
(490, 126 of them registers), the 43 report port buffers, 31 of
``u_regs`` and the SRAM input buffers of grid2. Bank1 closes the channel
below east of x = 1,467.6 um and grid2 the report gap above east of
x = 1,496.3 um, so every net that crosses has the channel's 184 um. The
placer's routability loop raised its target density from 0.56 to 0.673
and the timing-driven pass to 0.70, and the rows there went from 62.7%
after global placement to 75.2% at the groute stage, with the port
buffers, the tree and the repairs each adding to it.

Trials on copies of ``cts-88``'s database, with the north channel's
8,610 cells placed again incrementally and a five-iteration global route
at three threads, compared with the same procedure on the database as
built (330 overflow, 315 at the mouth):

========================================================  ==========  ==========  ================
Trial                                                     Overflow    At mouth    Setup at ss (a)
========================================================  ==========  ==========  ================
as built                                                  330         315         -0.027 ns
north channel placed again at a density of 0.56            22          21          -0.371 ns
the same, timing-driven                                   20          19          +0.293 ns
tracker padded, timing-driven                             13          13          +0.293 ns
port buffers under their pins, timing-driven              36          36          +0.122 ns
x = 1,300 to 1,700 um only, timing-driven                 576         413         -0.352 ns
========================================================  ==========  ==========  ================

(a) on placement parasitics, with the tree held where it stood.

Placing the whole north channel again at the flow's density of 0.56
clears the mouth, while a narrower window made it worse, for a reason
not found. Padding and the port buffers' placement move the overflow
within the spread that any small change gives (3 to 42), and a region
for the tracker made the placer diverge (GPL-0305). The trials held the
tree in place and checked neither hold nor skew, and they keep the
placer's resizes, so part of the timing-driven gain is repair. The next
step is that re-placement of the north channel after the placement
stage's repair, judged through the flow.

Post-route repair
-----------------

The post-route repair stage ran on ``route-40``'s database at 14 threads
after the sign-off runs (``fix-7``, 1,350 s), outside the flow. By the
stage's own extraction:

==================================  ======================  ======================
Figure                              ``route-40``            ``fix-7``
==================================  ======================  ======================
setup at ss                         -0.525 ns (2)           +0.277 ns
hold at ss / ff                     +0.186 / +0.025 ns      +0.196 / -0.019 ns (3)
slew / capacitance pins over        460 / 11                152 / 2
nets over the antenna ratio         120                     20
router check markers                0                       51
cells added                         --                      181 (157 diodes)
nets routed again                   --                      348
==================================  ======================  ======================

Its incremental route ended at 104 markers, and 43 of the 51 left after
the turned-pin rewrite stand at the report gap's mouth (x = 1,400 to
1,600 um, y = 1,100 to 1,300 um), so the stage stays outside the finish
stage's input until that spot is cleared. The stage's extraction reads
``route-40``'s setup at -0.525 ns where the command reads -1.889 ns;
the difference was not examined.

Not run
-------

The hand-off views of this layout were not built, and the command did
not judge ``fix-7``.
