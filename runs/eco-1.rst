ECO revision: sample bus to the south edge
==========================================

The ECO revision moves ``sample_data`` and ``sample_valid`` from the west
edge to the south edge east of the keep-out, with 6.9 ns of input delay,
and raises the output delay of ``report_data`` and ``report_valid`` to
6.7 ns. ``flow/eco.tcl`` starts from the base revision's routed database
(``build/acq/6_final.odb``, run ``route-5``) and writes
``build/acq-eco/``. The constraints are ``constraints/acq_eco_func.sdc``
and ``constraints/acq_eco_shift.sdc``, and the sign-off configuration is
the variant ``eco`` of ``signoff/acq.toml`` (name ``acq-eco``).

The ECO takes the base revision's fill out, lets the global router work
incrementally, and moves the 25 pins onto met2 tracks between x = 255 and
285 um on the south edge, inside the strip that the base revision keeps
free of cells. The input buffers and registers stay in the strip above the
keep-out, so only the port nets change. Their wires are removed, and the
router routes them again from the new pins. No RTL, test or scan change
was needed, so the ECO has no patch to apply.

Runs
----

``eco-1`` and ``eco-2`` ran on ``route-4``, a copy of the base layout
equal to ``route-5``. ``eco-3`` is the ECO stage of ``make signoff`` in the
same clean checkout as ``route-5``.

``eco-1`` moved the pins only. Each port net then ran about 300 um up the
strip on met2 to its first gate, and all 25 broke the antenna rule::

   Net: sample_data[0]
     Pin:   hold33249/A (sky130_fd_sc_hd__dlygate4sd3_1)
       Layer: met2
         Partial area ratio: 1567.39
         Required ratio:  400.00 (Side area) (VIOLATED)

From ``eco-2`` on, a ``sky130_fd_sc_hd__diode_2`` stands beside each load
of the port nets, and only those diodes are legalized while every other
cell is locked. Four nets still break the rule on a met1 piece at the
gate that the router did not join to the diode (``sample_data[0]``,
``[6]``, ``[11]`` and ``[17]``). ``eco-3`` gives the same result as
``eco-2``::

   eco: 25 sample pins moved to the south edge between 255.00 and 285.00 um
   eco: 25 antenna diodes placed
   [INFO DRT-0199]   Number of violations = 377457.
   [INFO ANT-0002] Found 295 net violations.

On a routed database the detailed router runs its first iterations in
its incremental mode, which keeps the existing wires, and the first one
took 1 min 14 s. It reported 377,457 violations, against 422,706 at the
end of the base revision's route. Later iterations would work on the base
revision's violations and are not run.

Instances
---------

``make eco-count`` (``scripts/eco_count.tcl``) compares the two routed
databases, fill left out::

   base         114724 instances, fill left out, of which 93796 logic cells and macros
   added        25, 0 of them logic cells  eco_diode_0 eco_diode_1 eco_diode_10 eco_diode_11 eco_diode_12
   removed      0, 0 of them logic cells
   resized      0, 0 of them logic cells
   moved        0, 0 of them logic cells
   added+moved  25, 0.022% of 114724, limit 2%
   eco count: pass

The sign-off command's frozen figures are ``cells_added`` 0,
``cells_removed`` 0, ``cells_resized`` 0, ``cells_moved`` 0 and
``nets_rerouted`` 25. The command counts logic cells only, and so does the
script's logic column, so the two agree. The 25 diodes are the only added
instances, and no instance moved. The command's goal
``eco_changed_percent`` reads 0.0 (at most 2.0). The script failed as
intended on a bad input: the placed and the clock-tree databases of the
same run read 1,293 added and 5,943 moved instances, 6.602%.

Port paths
----------

``make port-slack`` reads the parasitics of both sign-off runs. Before is
the base layout timed with the ECO's budgets.

=================================  =========  =========  =========  =========
Worst slack (ns)                   base,      base,      ECO        ECO
                                   5.3 ns     ECO        at ss      at ff
                                   budgets    budgets
                                   at ss      at ss
=================================  =========  =========  =========  =========
sample inputs, setup               +4.734     +3.134     +2.899     +5.037
sample inputs, hold                +1.051     +1.051     +1.359     +0.467
report outputs, setup              +4.139     +2.739     +2.739     +5.109
report outputs, hold               +1.824     +1.824     +1.824     +0.517
=================================  =========  =========  =========  =========

The longer port nets cost the sample inputs 0.235 ns at ss, and both port
groups keep over 2.7 ns of setup slack, so no cell was resized or added
for timing.

Sign-off
--------

The first run failed the clocks check, whose miss then got its pending
row. The last ``make signoff`` (commit 640e264) gave::

   SIGNOFF OPEN acq-eco (not signed off): 22 passed; open: mutants, routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: rebuilt, levels, faults, record

Its own checks: the scan shift simulation passed through all eight
chains, the four-state reset simulation passed, the floorplan check with
the ECO's pin sides passed 23 of 23 rules on the routed layout, and the
instance count passed. The core-domain skew script failed at every corner
and mode, with the base revision's figures (1.592 ns at ss).

``frozen`` passed its four items (ports, logic, clock tree, outline), and
``equiv`` and ``rtl`` passed, so the netlist is the frozen RTL's. The IR
check passed at 9.853 mV (0.547%). Every other figure equals the base
revision's: setup -14.113 ns and hold -1.031 ns at ss, hold -0.423 ns at
ff, and 1.256 ns of port-register skew at ss (``u_regs.irq``), which is
over the ECO's 0.6 ns as it is over the base revision's. The ECO moved no
clock cell, and the skew is the base layout's. The router's violations
read 36,019 against 36,015, the DRC deck's 73,872 as in the base, and
LVS one more short (2,375).

Not checked
-----------

The route of the port nets was not repaired beyond the first iteration, so
any violation on them stays among the base layout's. The four antenna
violations that the diodes left were not repaired.
