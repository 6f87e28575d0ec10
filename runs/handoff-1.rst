Hand-off views on the first floorplan's routed layout
=====================================================

``make views-handoff`` and ``make check-handoff`` were run once on the
routed layout of ``route-2`` (the first floorplan, same netlist), since the
second floorplan has no routed layout yet. They show that the rules and the
check work. None of these files is a deliverable of the current floorplan.

Building every view took 4 min 12 s at three threads, and the check 6 s.
The check passed:

* ``6_final.odb`` and ``acq.gds`` match the digests in the sign-off record
  of that layout (whose verdict is FAIL, which the check prints and does
  not judge).
* ``acq.v`` and ``acq.pg.v`` equal a fresh ``write_verilog`` of the layout.
* The abstract is 2,533.680 x 1,689.120 um, the die, with 183 signal pins
  and the VDD and VSS pins on met5, each equal to the layout's pin in name,
  direction, use and shapes.
* Each model's signal pins equal the netlist's ports, and each SPEF holds
  every routed signal net (94,677).

============  ==============  ===================  ======  ===================  ======
Corner        Clock arrival   Input setup (ns)     Least   Clock to output      Least
              core / APB (ns)                      margin  at 20 fF (ns)        margin
============  ==============  ===================  ======  ===================  ======
ss_100C_1v60  5.400 / 0.926   -4.464 to 1.750      2.504   2.331 to 10.582      2.451
tt_025C_1v80  3.015 / 0.529   -2.566 to 0.941      4.721   1.279 to 5.756       4.892
ff_n40C_1v95  1.954 / 0.362   -1.669 to 0.449      5.749   0.851 to 3.641       5.946
============  ==============  ===================  ======  ===================  ======

The margin is what is left of the period after the port's budget, the
uncertainty and the mean clock arrival. Clock-to-output falls from ss to tt
to ff on every output, which a model written with several corners loaded
would break.

The check failed, as it should, on a copy whose LEF had the pin ``irq``
renamed ``irq_n``, and on a copy with a Liberty pin renamed, one setup
value set to 9 ns, the ss model copied over the ff one and a netlist line
deleted.

The platform has one nominal extraction rules file, so the SPEFs use the
kit's calibrated maximum, nominal and minimum rules for ss, tt and ff, as
sign-off does, and they equal sign-off's parasitics of that layout below
their headers. The SRAMs' arcs in the models rest on their typical-only
views and are estimates. Hold and minimum clock-to-output figures are not
checked, and the pin list and the SDC are checked only against the other
files.
