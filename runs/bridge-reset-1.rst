Bridge reset crossing
=====================

The APB bridge's ready synchronizers, ``u_core_ready`` on ``apb_pclk`` and
``u_apb_ready`` on ``core_clk``, were cleared asynchronously by the other
domain's synchronized reset, and their outputs fed the receiving end's
logic directly. A reset that fell just before an edge of the receiving
clock could therefore reach part of that end's flops as asserted and part
as not. With ``apb_presetn`` alone, ``take`` in the cycle of an access
could load ``outstanding`` without ``access_valid``, after which the bus
waits for good, or load only part of the held address and data, which
``acq_regs`` then executes as a mixed write. With ``core_rst_n`` alone, the
APB end could load ``apb_pready`` with part of ``apb_prdata`` cleared and
no error. The crossing entry of the sign-off configuration named the path
a reset crossing, and a two-state simulation never shows the race.

Fix
---

Each ready synchronizer is now cleared by its own domain's reset and
samples the other domain's synchronized reset as data (commit 126c14e),
so each end is cleared at an edge of its own clock. A reset still clears
its own end's toggle at once, so the toggle would reach the other end as
early as the reset does. Each toggle therefore passes one more flop in the
receiving domain (``ack_delayed``, ``req_delayed``), and the toggle arrives
at least one edge after the clear. That order holds while the reset's path
to the first flop of the ready synchronizer is shorter than a period of
the receiving clock, so the constraints bound it at half a core period.
The first form of that bound started at the sending clock and also caught
the path from ``scan_mode`` through the reset bypass multiplexer in the
flow's view with the scan controls timed (``cts-85``, -1.933 ns at ss);
it now starts at the two synchronized resets (commit 6a8fb23).

The extra flop costs a cycle of the receiving clock on each access. The
main testbench's access timer, with ``apb_pclk`` at 40 ns and
``core_clk`` at 13.30, 13.333 and 13.36 ns:

================================================  ==========  ==========
Access                                            before      after
================================================  ==========  ==========
register read or write, SRAM window write         4 or 5      5 or 6
SRAM window read                                  6           7 or 8
refused in ``acq_regs``                           4 or 5      5 or 6
refusal window after ``apb_presetn`` rises        2 edges     4 edges
waiting access after ``core_rst_n`` falls         2 edges     4 edges
================================================  ==========  ==========

Tests
-----

``tb/acq_apb_reset_tb.sv`` (``scripts/bridge_reset.sh``, in ``make ci``
and ``make signoff``) drives the bridge alone through 4,000 resets at
random times in each of two runs, with a model of ``acq_regs`` behind it,
and checks that ``core_ready`` and ``apb_ready`` change only at an edge of
their own clock, that every access ends in time with its own answer or
``apb_pslverr``, and that every executed access is one issued, whole and
once. On the bridge of commit dcc6186 it fails::

   bridge_reset: FAIL ...: 6759 failures, 4000 resets, 28343 accesses, core_clk 13.370 ns, seed 1
     (ready timing 7641 checks, 3351 failed; release 17305 checks, 3408 failed)

and on the mended bridge it passes (28,084 and 28,201 accesses). A copy
without the extra toggle flops fails it too, with wrong reads and double
executions, once the bench holds a ready synchronizer's first flop one
edge late, which stands in for a flop that resolves late.

The main testbench follows the new counts, and reads of ``ID`` in flight
at core resets must end with ``apb_pslverr`` or return the ``ID`` value.
The mutant draw moved with the RTL: 23 of 30 over all modules at first,
with two new survivors. Mutant 18 (the core's reset synchronizer leaving
reset one edge early) is now caught by releases at each phase in
``test=core_reset``, and mutant 15 changes only the first ``apb_pclk``
edge of an APB reset, at which a master that shares the reset drives
``apb_psel`` low. The draw ends at 24 of 30 (bar 26).

Layout
------

``place-115`` and ``cts-85`` are ``make`` of commit 126c14e at 14 threads.
Their tree stage showed -1.933 ns at ss on the path from ``scan_mode``
into ``u_core_ready``'s first flop, the first form of the bound above, and
the run was stopped there. ``place-116`` to ``groute-159`` are ``make`` of
commit 6a8fb23, with the same placement (HPWL 2.280 m, 63,010 cells,
488,267 um2, 46.42% at the floorplan) and a tree that meets setup at ss
by 0.047 ns and hold at ff by 0.030 ns (``cts-86``). Its groute stage
stopped after 17 minutes in its first balancing round, inside the
insertion of 14 delay cells, the trap of ``groute-154``: each
``insert_buffer`` rerouted the dirty nets under the global route's
parasitics. The balancing rounds now insert their cells on placement
estimates and reroute once after them (commit fdee80f).

``cts-87`` (the same tree as ``cts-86``), ``groute-160``, ``route-39``
and ``eco-5`` are ``make`` of commit fdee80f in a clean checkout at 14
threads, on ``place-116``'s database. The groute stage's first route of
60 iterations left 30 of overflow after 13.5 minutes. Four balancing
rounds took the core tree from 0.925 to 0.368 ns at ss with 14, 20 and 7
delay cells. By the stage's own report:

==================================  ======================
Figure, groute stage                ``groute-160``
==================================  ======================
setup at ss, before repair          -10.134 ns (TNS -231.7)
setup at ss, after repair           -0.689 ns
setup at ss, end of stage           -0.807 ns (TNS -2.475)
hold at ff, end of stage            -0.023 ns
slew / capacitance pins over        258 / 19
core skew, ss / ff, end of stage    0.723 / 0.292 ns
nets over the antenna ratio         18
router congestion markers           112 (after sizing)
==================================  ======================

The worst path before repair was
``u_engine.u_specmul.u_rotation.im_times_im_low[22]`` at -12.367 ns. The
repairs again take the balanced tree from 0.368 to 0.723 ns, as in
``groute-155``, since the stage has no balancing round after them.

The router's violations after each of its 17 passes were 51,076,
35,374, 32,938, 9,342, 2,564, 1,166, 762, 599, 523, 311, 203, 130, 121,
121, 61, 59 and 59 (50 spacing, 9 shorts). The route stage straightened
67 of the 179 turned-pin wires that it rewrote, the router's check after
the finish stage found 14 markers, and the finish stage placed 89,609
fillers.

``make signoff`` ran in a clean checkout of commit 59a1ed9, which
differs from fdee80f only in its records, on the same build folder. The
command's verdicts are SIGNOFF FAIL for the base revision (21 passed,
failed ``drc``) and SIGNOFF OPEN for the ECO revision (23 passed):

====================================  ======================  ======================  ======================
Figure, by the command                ``route-38``            ``route-39``            ``eco-5``
====================================  ======================  ======================  ======================
setup at ss, func                     -1.058 ns (16),         -1.973 ns (16),         -1.973 ns (16)
                                      TNS -7.138 ns           TNS -12.36 ns
hold at ff, both modes                -0.044 ns (19)          -0.057 ns (2)           -0.059 ns (2)
hold at tt                            met                     met                     -0.002 ns (1)
slew pins over, ss / tt / ff          784 / 300 / 161         460 / 192 / 130         460 / 192 / 130
capacitance pins over, ss / tt / ff   19 / 5 / 4              19 / 7 / 4              19 / 7 / 4
nets over the antenna ratio           127                     157                     157
routing shorts                        1                       8                       1
other routing markers                 0                       5 spacing               1 spacing
LVS                                   1 short                 5 shorts                1 short
DRC markers                           0                       4 (m2.2)                0
core-domain skew, ss / tt / ff        0.785 / 0.435 / 0.324   0.752 / 0.436 / 0.323   0.748 / 0.433 / 0.321
(``scripts/clock_skew.tcl``)
power, IR drop on VSS                 94.4 mW, 0.71%          93.87 mW, 0.71%         93.87 mW, pass
wire length                           3.11 m                  3.00 m                  3.02 m
====================================  ======================  ======================  ======================

Crossings (with the new synchroniser entry), equivalence, the RTL check,
structure, gate-level simulation (24 of 24), the bench (16 of 16),
coverage, parasitics, SDC, exceptions, clocks and the floorplan checks
pass in both revisions, and the ECO revision adds 25 diodes and moves no
cell (0.036%). The bridge's reset bench, the scan shift simulation and
the four-state reset simulation pass on the routed netlist. The
``mutants`` check stays open at 24 of 30. By ``make port-slack``, the
sample inputs meet setup at ss by 4.685 ns and the report outputs by
4.570 ns in the base revision, and by 2.858 and 3.170 ns in the ECO
revision with its budgets.

The worst setup path is now inside the spectral multiplier's rotation,
from ``re_times_re_high[12]`` to ``product_re[28]``, and the window write
into grid3 that led ``route-38`` no longer leads. Its 13.5 ns of data
cross the south channel twice and reach through ``wire11991`` at
(2,386, 1,175) um in the east passage and ``wire11967`` at (2,430, 11) um
in the die's bottom margin, so the router again took nets round a
congested mouth, here by grid3's south-west corner. Seven of the eight
shorts and the four m2.2 markers of the base stand at that corner, between x = 2,046 and
2,054 um and y = 473 and 480 um, at grid3's turned pins, and the ECO
revision, whose route differs there, has none of them. The cause of the
congestion there and of the multiplier's spread (its 246 registers span
x = 1,084 to 2,455 um) has not been examined yet.

Post-route repair
-----------------

The post-route repair stage (``make fix``, ``flow/route_fix.tcl``) ran on
``route-39``'s database at 14 threads (``fix-6``, 1,274 s). By the
stage's own extraction:

==================================  ======================  ======================
Figure                              ``route-39``            ``fix-6``
==================================  ======================  ======================
setup at ss                         -1.691 ns (8)           -1.256 ns (6)
hold at ss / ff                     +0.205 / -0.030 ns      +0.304 / +0.040 ns
slew / capacitance pins over        358 / 19                116 / 2
nets over the antenna ratio         157                     24
router check markers                14                      164
cells added                         --                      256 (210 diodes)
nets routed again                   --                      449
==================================  ======================  ======================

Its incremental route ended its eight iterations at 208 markers, and 162
of the 164 left after the turned-pin rewrite stand in two 100 um tiles:
134 by grid3's south-west corner (x = 2,000 to 2,100 um, y = 400 to
500 um), where 12 of the route's 14 stand, and 28 at the mouth of the
report gap (x = 1,400 to 1,500 um, y = 1,100 to 1,200 um). The stage
therefore stays outside the finish stage's input, and the finish stage
and the command did not judge it.

Not run
-------

The hand-off views of the new layout were not built. ``fix-6`` was
judged only by the stage's own report.
