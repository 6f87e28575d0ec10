Base revision routed on the ring
================================

``place-38``, ``cts-29``, ``groute-46`` and ``route-5`` are ``make
signoff`` in a clean checkout of this repository. Synthesis was taken by
its content stamp from the clean checkout of commit 2dfe0bf (same RTL,
constraints and settings). Every later stage ran once, at eight threads,
and the commits that followed during the run changed none of their
sources. The ring's global route still overflows, so the detailed route
cannot converge. This run gives the best routed database that the locked
outline allows, and the ECO, the hand-off views and the release are built
on it.

Global route and antennas
-------------------------

Placement, tree and global route equal ``place-33``, ``cts-24`` and
``groute-39`` to the last digit: 108 nets through the neck, 35 through the
slot, -0.033 ns of setup and +0.044 ns of hold after the tree with
placement parasitics, 0.353 ns of skew at ss, and 71,059 of overflow with
6.50 m of wire.

Until now the stage stopped in antenna repair::

   [INFO GRT-0015] Inserted 2602 diodes.
   [INFO DPL-0034] Detailed placement failed on the following 10 instances:
   [ERROR DPL-0036] Detailed placement failed.

The ten diodes belonged to pins along an SRAM's far edge, out of the
legalizer's default reach. ``groute-44`` caught the error and legalized
them with the flow's own reach, which moved one 354 um from its pin.
``groute-45`` and this run then remove every diode that had to move more
than 20 um, since it protects nothing there::

   antenna repair stopped: DPL-0036
   antenna repair: 10 diodes removed, more than 20 um from their pins

The repair's last three iterations are lost. After two of them 458
violations were left by the router's count.

Detailed route
--------------

The first iteration of ``route-4`` (the same global route, six threads) took
52 minutes, and that of ``route-5`` 40 minutes at eight threads. Both left
exactly the same result, so the router is stopped after the first
iteration. The first floorplan's later iterations each took 17 to 25
minutes with a quarter as many violations and removed a sixth of them at
most (``route-2``).

::

   [INFO DRT-0199]   Number of violations = 422706.
   Viol/Layer         li1   mcon   met1    via   met2   via2   met3   via3   met4
   Cut Spacing          0    209      0     35      0    218      0    212      0
   Metal Spacing        0      0  26149      0  14363      0   9253      0   5326
   Min Hole             0      0     29      0      4      0      0      0      0
   NS Metal             0      0      0      0      0      0      0      0      5
   Recheck             68      0   5211      0   6643      0   3802      0   1799
   Short                0     65 189431   1625  89299   2702  46253   1373  18632
   [INFO ANT-0002] Found 291 net violations.

The route holds 4.82 m of wire (met1 1.72 m, met2 1.62 m, met3 0.98 m,
met4 0.50 m) and 782,135 vias. Most violations are met1 and met2 shorts in
the interior, where the global route left its overflow.

Sign-off
--------

The first sign-off run judged the layout with ``--record``::

   SIGNOFF FAIL acq (not signed off): 20 passed; failed: ir, clocks; open: mutants, routing, antenna, drc, lvs, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

The IR check could not run, because ``signoff/acq.power.toml`` still
placed the east feed points at x = 2,532.88 um, on the first floorplan's
wider die::

   error drop/VDD: power.sources: ['met5', 2532.88, 1670.08] lies on no wire of VDD

The file was generated again from this run's power grid, and the check
then passed at 9.853 mV (0.547%). The clocks check fails on the skew of
the port registers, which now has its pending row (``acq:clocks``). The
last ``make signoff``, at commit 640e264 in the same checkout, rebuilt no
stage and judged both revisions with these files (table below and
``runs/release-1.rst``).

=============================  ==========================  =================
Figure                         route-5                     route-2 (first
                                                           floorplan)
=============================  ==========================  =================
setup, ss / tt / ff (ns)       -14.113 / -0.590 / +4.227   -4.483 / +3.876 /
                                                           +4.325
hold, ss / tt / ff (ns)        -1.031 / -0.697 / -0.423    +0.168 / +0.052 /
                                                           -0.013
removal, ss (ns)               -0.240                      --
slew over the limit, ss        11,551 pins, worst 14.3 ns  2,213 pins
capacitance over, ss           351 pins                    155 pins
port-register skew, ss         1.256 ns                    0.245 ns
clock skew (command)           1.774 ns                    0.574 ns
core-domain skew, ss (own)     1.592 ns                    --
router violations (command)    36,015                      24,562
DRC markers (deck)             73,872                      5,810
LVS shorts                     2,374                       515
antenna nets                   291                         248
=============================  ==========================  =================

The worst setup path runs from a bank's read register through the
butterfly's multiplier, on wires that detour round full tiles. Hold fails
on scan inputs in the same areas, and the slew misses sit on nets whose
wire the detours made long. The clock nets share the congested tiles, and
the register of ``irq`` is clocked 1.26 ns after the mean of the port
registers. The LVS check also reports 100,463 places where routed wires
touch an SRAM's own met1: the router ran over the macros' obstructions
where the interior had no track left. All of these follow from the
overflow, and none can be repaired on this outline.

Equivalence to the synthesized netlist and to the RTL, the structure,
crossings, coverage, gate-level simulation, placement, macros, grid, power
and every timing check other than slack, clocks and electrical passed. The
scan shift simulation (``scripts/scan_shift.sh``) passed through all eight
chains, and the four-state reset simulation (``scripts/reset_x.sh``)
passed on the synthesized and the final netlists.

The last run's verdict::

   SIGNOFF OPEN acq (not signed off): 21 passed; open: mutants, routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

The own skew script failed at every corner and mode (1.592, 1.023 and
0.764 ns at ss, tt and ff, against 0.6 ns), and the scan shift, the reset
simulation and the floorplan check (23 of 23) passed.

Twice a target was started in this checkout with another ``THREADS``
than the build's, which is part of each stage's stamp, and the floorplan,
power grid and tap stages ran again before they were stopped. Their
databases were byte for byte those of the first build, and the stamps and
dates were set back, so no later stage ran again.

Not checked
-----------

No post-route repair ran. Its changes would have to be routed into a layout
whose violations no detailed route removes.
