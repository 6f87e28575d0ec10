Second pass to GDS
==================

``route-2`` is ``make signoff`` from a clean checkout of commit "Detailed
route bounded to iterations 0 to 5": synthesis to global route at eight
threads, detailed routing, fill, the GDS and sign-off at fourteen. Its
placement, tree and global route are runs ``place-12``, ``cts-7`` and
``groute-17``. It is the flow of ``groute-16`` (derated global route,
passage shares, clock gates beside their registers) with antenna repair
back after the global route.

Two attempts stopped before it. The first stopped in antenna repair, whose
own reroute refused the overflow that the global route had left::

   [INFO GRT-0015] Inserted 3878 diodes.
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Repair now runs with ``-allow_congestion``. The second detailed route was
given up to 30 iterations at eight threads. Its first iteration took 20
minutes and left 132,700 violations, so it was stopped during the second,
since it would not have ended in the day. The router now stops after iteration 5.

=======================  ==========  ==========  ==========
Figure                   place-12    cts-7       groute-17
=======================  ==========  ==========  ==========
crossings                336         336         336
setup WNS, ss (ns)       -7.016 (a)  -0.010      -3.171
hold WNS, ff (ns)        +0.159      +0.038      -1.875 (b)
core skew, ss / ff (ns)  --          0.355 /     --
                                     0.184
overflow                 --          --          246
=======================  ==========  ==========  ==========

(a) the static scan enable's buffer chain. (b) paths from ``scan_en`` to
scan-enable pins, free in the flow and constant in sign-off.

The global route leaves 22 tiles of two-dimensional overflow, 8 of them
over the middle row. Antenna repair inserted 6,835 diodes and 483 jumpers
in five rounds and left 58 violations by the router's count.

Detailed route
--------------

=========  ==========  ===========
Iteration  Violations  Time (min)
=========  ==========  ===========
0          132,700     14
1          110,877     17
2          105,770     17
3          54,750      25
4          36,324      20
5          29,104      20
=========  ==========  ===========

The route took 111 minutes (``route-1``: 108 at twelve threads, 39,527
left after iteration 4). After iteration 5 the violations were these::

   Viol/Layer        mcon   met1    via   met2   via2   met3   via3   met4
   Cut Spacing         21      0      4      0      3      0      1      0
   Metal Spacing        0   5582      0   1810      0    310      0      1
   Short                0  16252     16   4386      1    604      1    108
   [INFO ANT-0002] Found 248 net violations.

The global route no longer overflows over the middle row, and the detailed
route ends with a quarter fewer violations than ``route-1``, but it
converges slowly. Most
violations are met1 shorts and spacing in the channels. The global route
packs met1 to 85% of its tracks there (15% derating), where every cell pin
is reached through met1. Raising met1's derating to 0.45 on the same tree
moved the load onto met3 and overflowed by 36,492, so the channels lack
horizontal tracks for the wires that they carry. The rotation of the
spectral multiplier still spans both channels and adds its wires to both.

Sign-off
--------

The sign-off command ran once over the whole run, with ``--record``, and
wrote its figures to ``runs/signoff.csv``. Its verdict was::

   SIGNOFF FAIL acq (not signed off): 19 passed; failed: parasitics, clocks, record; open: mutants, routing, antenna, drc, lvs, slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults

``parasitics``, ``clocks`` and ``record`` failed only because their rows
in ``signoff/pending`` no longer had anything to cover, and the rows are
removed. ``lock`` was not applicable because the build checkout had no
locked limits beside it. With the rows removed the open items are these:

==============  ============================================================
Check           Result on ``route-2``
==============  ============================================================
size, design,   pass
bench, goals
placement,      pass
macros, grid
corners, sdc,   pass
constrained,
exceptions
structure       pass, with ``apb_paddr[1:0]`` listed as unread
crossings       pass
equiv, rtl      pass
gatesim         pass on the synthesized and the final netlist (24 items)
coverage        pass
power           pass, 97.26 mW (an estimate: the SRAMs' power is their
                Liberty's and the specification's 6 mW each)
ir              pass, 0.27% (4.89 mV) on VDD and VSS against 2%, an estimate
parasitics      pass (``route-1``: 332 nets without parasitics)
clocks          pass, port-register skew within 0.5 ns at every corner
                (``route-1``: 1.58 ns at ss)
slack           open: setup -4.483 ns at ss on 242 of 9,161 endpoints,
                from ``u_replica_b.product_im`` to the rotation's sums;
                hold -0.013 ns at ff on 3 scan data pins, in both modes
electrical      open: 2,213 pins over the slew limit and 155 over the
                capacitance limit at ss, the worst an SRAM data input at
                7.69 ns
antenna         open: 248 nets, ratio up to 870 against 400
routing         open: 17,051 short and 7,460 spacing markers (13,079 met1
                shorts), no open net
drc             open: 5,827 markers, 3,807 of them m1.2 and 1,312 m2.2
lvs             open: 515 shorts
mutants         open: 25 of 30 caught (83%, bar 85%)
==============  ============================================================

Worst slack of the sign-off command by mode and corner, on extracted
parasitics (setup includes the output budgets' own check, which passes):

=============  ============  ============  ============  ============
Corner         setup, func   hold, func    setup, shift  hold, shift
=============  ============  ============  ============  ============
ss_100C_1v60   -4.483        +0.168        +2.871        +0.168
tt_025C_1v80   +3.876        +0.052        +7.700        +0.052
ff_n40C_1v95   +4.326        -0.013        +9.840        -0.013
=============  ============  ============  ============  ============

The project's own checks ran on the same database: the scan shift passes
through all eight chains (chains of 516, 515 and 89 flops, 1,048 shift
cycles, 137 s), and the four-state reset simulation passes on the
synthesized and the final netlist (128 samples known).
``scripts/clock_skew.tcl`` reads the core-domain skew on the extracted layout as
0.573 ns at ss, 0.367 ns at tt and 0.250 ns at ff in both modes, against
0.6 ns, where ``route-1`` read 2.659 ns at ss. The floorplan check passes
(utilization 45.68% at the floorplan, 49.66% after placement). The cell
area of 582,460 um2 includes the 6,835 antenna diodes.

=====================  ==========  ==========
Figure                 route-1     route-2
=====================  ==========  ==========
global-route overflow  11,152      246
detailed-route         39,527      29,104
violations
setup WNS, ss (ns)     -13.30      -4.483
hold WNS, ff (ns)      -0.535      -0.013
core skew, ss (ns)     2.659       0.573
antenna nets           858         248
DRC markers            14,628      5,827
LVS shorts             783         515
=====================  ==========  ==========

Every layout miss now follows from the detailed route's shorts in the
channels, and the setup miss from the rotation's split over the middle
row. Hold and skew are nearly met without a post-route repair. The next
work is horizontal room in the channels (the channels' heights, the met1
load of the global route) and one channel for the rotation, and then a
scripted repair on the routed database for the last timing and slew misses.
