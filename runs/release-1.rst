Release 1.0: verdicts and hand-off views
========================================

Release 1.0 is judged on the layouts of ``route-5`` (base) and ``eco-3``
(ECO), both from ``make signoff`` in one clean checkout. Neither revision
is signed off.

Verdicts
--------

``make signoff`` at commit 640e264 judged both revisions side by side::

   SIGNOFF OPEN acq (not signed off): 21 passed; open: mutants, routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN acq-eco (not signed off): 22 passed; open: mutants, routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: rebuilt, levels, faults, record

Of the project's own checks, the scan shift simulation, the four-state
reset simulation, the floorplan check (23 of 23 on the placed base and on
the routed ECO with its pin sides) and the ECO's instance count passed.
The core-domain skew script failed in both revisions at every corner and
mode (1.592 ns at ss), so ``make signoff`` itself failed.

``signoff run --release`` then ran on the same layouts, with its own
output folders::

   SIGNOFF FAIL acq (not signed off): 22 passed; failed: mutants, routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL acq-eco (not signed off): 23 passed; failed: mutants, routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: rebuilt, levels, faults

The release bars accept no open item, so every pending row fails there.
The ``record`` check passed in both (18 and 19 figures within 2% of
``runs/signoff.csv``).

Hand-off views
--------------

``make views-handoff check-handoff`` and ``make views-handoff-eco
check-handoff-eco`` built and read back the views of both revisions. The
first check found a met5 obstruction over the VDD pin in both abstracts:
a met5 piece of grid3's macro grid lies partly on a VDD strap of the chip
pitch (y = 1,152.28 to 1,154.02 um against the strap's 1,152.48 to
1,154.08 um). Only the part off the pin is obstructed now. The second
check gave, for each revision:

* ``6_final.odb`` and the GDS match the digests of the sign-off record
  (verdict OPEN), and both netlists equal a fresh write of the layout.
* The abstract is 2,525.520 x 1,683.680 um with 185 pins, VDD and VSS on
  met5, every pin equal to the layout's, met1 to met4 obstructed over the
  outline and 8 met5 obstructions off the supply pins.
* Each model's 183 signal pins equal the netlist's ports, and each SPEF
  holds all 93,893 routed signal nets.
* The check fails on one figure, in both revisions: the model's setup of
  ``report_ready`` at ss is 5.269 ns against 2.545 ns left by its budget.
  This is the layout's own setup miss on that input, one of those under
  ``acq:slack``.

=============  ==============  ===================  =======  ======================
Corner         Clock arrival   Input setup (ns)     Least    Least output margin
               core / APB (ns)                      margin   (ns), base / ECO
=============  ==============  ===================  =======  ======================
ss_100C_1v60   5.088 / 0.811   -3.893 to 5.269      -2.724   2.753 / 2.753
tt_025C_1v80   2.819 / 0.464   -2.180 to 2.494      2.320    4.953 / 4.488
ff_n40C_1v95   1.831 / 0.319   -1.423 to 1.172      4.630    5.877 / 5.130
=============  ==============  ===================  =======  ======================

The input figures of the two revisions are equal, and the ECO's output
margins are smaller at tt and ff, where ``report_data`` now leaves 6.7 ns
to the top.

Not checked
-----------

No view was read by a top-level flow. The models' SRAM arcs rest on the
typical-only view, so figures through an SRAM are estimates.
