Integration notes
=================

``acq`` is handed to the chip as one hard block on sky130hd. It contains
ten SRAM macros of the PDK (``sky130_sram_2kbyte_1rw1r_32x512_8`` and
``sky130_sram_1kbyte_1rw1r_32x256_8``), runs on two asynchronous clocks,
and connects to the front-end decimator, the modem DSP and the peripheral
APB. It is delivered in two revisions. The base revision ``acq`` has the
sample bus on the west edge. The ECO revision ``acq-eco`` moves the sample
bus to the south edge for the revised top floorplan and has tighter budgets
on the sample and report ports. Outline, power straps, clocks, resets and
scan chains are the same in both, so the top can take either revision
until its floorplan is settled.

Hand-off views
--------------

The Makefile builds the views of both revisions into ``build/acq/handoff/``
from the routed database of each revision (``make views-handoff`` and
``make views-handoff-eco``). No view is kept in the repository. Release 1.0
is not signed off: the views of both revisions come from layouts whose
route did not converge (runs ``route-5`` and ``eco-3``), so they carry its
shorts, slack and skew misses, and they serve for floorplanning and for
trial timing at the top, not for tape-out.

==================  ==============================  =============================================
View                File                            Contents
==================  ==============================  =============================================
GDS                 ``acq.gds``                     layout of the block with its SRAM macros
LEF abstract        ``acq.lef``                     outline, signal pins, met5 supply pins,
                                                    obstructions on met1 to met4
Liberty             ``acq_ss_100C_1v60.lib``,       timing model of the ports at each corner
                    ``acq_tt_025C_1v80.lib``,       in ``func``
                    ``acq_ff_n40C_1v95.lib``
netlist             ``acq.v``                       routed gate-level netlist, scan stitched,
                                                    SRAMs as instances, taps and fill left out
netlist with        ``acq.pg.v``                    the same with the VDD and VSS ports and
supplies                                            every instance of the layout
SPEF                ``acq_ss_100C_1v60.spef``,      parasitics extracted from the layout at
                    ``acq_tt_025C_1v80.spef``,      maximum, nominal and minimum RC
                    ``acq_ff_n40C_1v95.spef``
SDC                 ``acq_func.sdc``,               constraints of each mode
                    ``acq_shift.sdc``
pin placement       ``acq_pins.csv``                name, edge, layer and position of every pin
model notes         ``acq_ss_100C_1v60.txt`` and    mean clock arrivals at the ports, and the
                    one for each other corner       SRAM arcs' typical-only source
==================  ==============================  =============================================

``make check-handoff`` reads the views back: the LEF beside the kit's LEF
against the layout's die and pins, each Liberty's ports against the
netlist and its setup and clock-to-output figures against the port
budgets, each SPEF's nets against the routed nets, and the layout and GDS
against the digests of the sign-off record. Each corner's model is written
in a session of its own, since with several corners loaded the fast model
takes the slow clock-to-output.

Both revisions' views were built and checked once for release 1.0
(``runs/release-1.rst``). The mean arrival of ``core_clk`` at the port
registers is 5.088 ns at ss_100C_1v60, 2.819 ns at tt_025C_1v80 and
1.831 ns at ff_n40C_1v95 in both revisions, and the models carry it.

The ECO revision's views have the same names with ``acq-eco`` in place of
``acq``. The PDK has only a typical view of the SRAMs, which is used at
every corner with a derate of 10%. Slack on paths through an SRAM is
therefore an estimate. The port paths of the Liberty models start or end at registers
and do not pass through an SRAM.

Outline and keep-out
--------------------

The outline is a 3:2 rectangle of 2,525.52 by 1,683.68 um (4,252,168 um2,
619 rows) in both revisions, sized for 46% utilization of the area left
between the SRAMs, and the core is the outline less 10 um on every side.
Its derivation is in :doc:`floorplan`.

A square of 250 by 250 um at the south-west corner of the outline is kept
out for the RF synthesizer's PLL. The block places no cell in it and routes
no signal wire through it on any layer. Only the met5 supply straps cross
it.

Pins
----

Signal pins lie on met1 to met4, and their positions are in the pin
placement view. Pins are grouped by edge so that each interface faces its
neighbour.

=========================  ================================================  ===============
Edge                       Base revision                                     ECO revision
=========================  ================================================  ===============
west                       ``core_clk``, ``core_rst_n``,                     ``core_clk``,
                           ``sample_data[23:0]``, ``sample_valid``           ``core_rst_n``
south, east of keep-out    none                                              ``sample_data[23:0]``,
                                                                             ``sample_valid``
north                      ``report_data[47:0]``, ``report_valid``,          as base
                           ``report_ready``, ``irq``
east                       ``apb_pclk``, ``apb_presetn``, ``apb_psel``,      as base
                           ``apb_penable``, ``apb_pwrite``,
                           ``apb_paddr[15:0]``, ``apb_pwdata[31:0]``,
                           ``apb_prdata[31:0]``, ``apb_pready``,
                           ``apb_pslverr``, ``scan_en``, ``scan_mode``,
                           ``scan_in[7:0]``, ``scan_out[7:0]``
=========================  ================================================  ===============

The south edge east of the keep-out carries no pin in the base revision.
The base floorplan leaves a routing path from there to the sample input
registers, and the ECO revision places the 25 sample pins on that edge,
on met2 between x = 255 and 285 um, in the order ``sample_valid``,
``sample_data[0]`` to ``sample_data[23]`` from west to east.
Apart from these pins and the budgets below, the ECO changes nothing at
the ports. RTL, scan chains and every clock
tree cell are those of the base revision, at most 2% of the instances are
added or moved, and the netlist is proved equivalent to the frozen RTL. The
count of added and moved instances is in the ECO's record in ``runs/``.

Port budgets
------------

A budget is the delay that the top may spend outside the block, from its
own register to an input pin or from an output pin to its own register. It
is counted from the mean arrival of the clock at the block's port
registers, and the skew between those registers is at most 0.6 ns. Every
input is taken as driven by ``sky130_fd_sc_hd__buf_4`` (clocks by
``sky130_fd_sc_hd__clkbuf_4``), and every output as driving 20 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - Ports
     - Clock
     - func, base
     - func, ECO
     - shift
   * - ``sample_data``, ``sample_valid``
     - core_clk
     - input 5.3 ns
     - input 6.9 ns
     - input 16 ns
   * - ``report_data``, ``report_valid``
     - core_clk
     - output 5.3 ns
     - output 6.7 ns
     - output 16 ns
   * - ``report_ready``
     - core_clk
     - input 5.3 ns
     - input 5.3 ns
     - input 16 ns
   * - ``irq``
     - core_clk
     - output 5.3 ns
     - output 5.3 ns
     - output 16 ns
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``
     - apb_pclk
     - input 20 ns
     - input 20 ns
     - input 20 ns
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - apb_pclk
     - output 20 ns
     - output 20 ns
     - output 20 ns
   * - ``scan_in[6:0]``
     - core_clk
     - input 5.3 ns
     - input 5.3 ns
     - input 16 ns
   * - ``scan_in[7]``
     - apb_pclk
     - input 20 ns
     - input 20 ns
     - input 20 ns
   * - ``scan_out[6:0]``
     - core_clk
     - output 5.3 ns
     - output 5.3 ns
     - output 16 ns
   * - ``scan_out[7]``
     - apb_pclk
     - output 20 ns
     - output 20 ns
     - output 20 ns
   * - ``core_rst_n``, ``apb_presetn``
     - none
     - max 13.333 ns
     - max 13.333 ns
     - max 13.333 ns
   * - ``scan_en``, ``scan_mode``
     - none
     - constant
     - constant
     - constant

Clocks
------

=============  ============  =============  ===========================================
Clock          func          shift          Registers
=============  ============  =============  ===========================================
``core_clk``   13.333 ns     40 ns          every core register and the used SRAM ports
``apb_pclk``   40 ns         40 ns          APB side of the bridge, scan chain 7
=============  ============  =============  ===========================================

The two clocks are asynchronous, and the top needs no phase or frequency
relation between them. Every signal between the domains crosses through a
two-flop synchronizer inside the block. ``apb_pclk`` may stop between
accesses, and the core, the report port and ``irq`` go on meanwhile. The block builds its own clock tree
on each clock. The insertion delay from ``core_clk`` to the port registers
is part of the Liberty models, and the top must clock the decimator's
output registers and the DSP's input registers in step with it, since the
budgets above count from that arrival. The measured insertion delay and
skew are in ``runs/``.

Resets
------

``core_rst_n`` and ``apb_presetn`` are asynchronous and active low, and the
top may assert either one alone or both in any order. Each must be held low
for at least 8 cycles of ``apb_pclk`` and 24 cycles of ``core_clk`` (320 ns
at the nominal clocks), and both clocks must keep running meanwhile, because
each domain clears its end of the APB bridge from the other domain's reset
through a synchronizer. The release needs no relation to either clock,
since it is synchronized inside the block.

While ``core_rst_n`` is low the sample bus is ignored, ``report_valid`` and
``irq`` are low, and every APB access ends with ``apb_pslverr``, at once
from the third ``apb_pclk`` edge after the fall. That lasts until the
release has passed the synchronizers, so firmware that runs right after a
core reset should poll ``STATUS`` until it reads without an error. ``apb_presetn`` alone leaves the core, a running pass
and the report port as they are. The full rules are in the Resets section
of :doc:`specification`.

In ``scan_mode`` the reset synchronizers are bypassed and the pins reset
the logic directly, so the top's test controller must drive both resets
during scan test.

Scan
----

Full scan uses eight chains, each between ``scan_in[i]`` and
``scan_out[i]``. Chains 0 to 6 are clocked by ``core_clk`` and chain 7 by
``apb_pclk``, so the tester must pulse both clocks during shift. No chain
crosses between the domains.

=============  ====================================================  ============
Pin            Function                                              In use
=============  ====================================================  ============
``scan_en``    shift enable, selects the scan path and opens every   low
               clock gate
``scan_mode``  test mode, bypasses the reset synchronizers            low
``scan_in``    chain inputs                                          any value
``scan_out``   chain outputs                                         unused
=============  ====================================================  ============

The length of each chain after stitching is in ``runs/``.

Power
-----

The block's supply pins are its met5 straps, which run east to west at the
pitch of the chip grid and continue it across the block. Below them, met4
straps run north to south and met1 rails feed the rows. The top must place
the block so that its straps line up with the chip's met5 straps, and must
connect every strap at both its west and its east end. The static drop is
computed with both ends fed, and a strap fed from one end only would have
about four times that drop.

The static drop of each rail is at most 2% of 1.8 V (36 mV), counted from
the strap ends at the power of the sustained workload, with 6 mW for every
SRAM. The drop of the chip grid up to the strap ends adds to that of the
block, so the chip's own limit is shared between the two levels. The top
must keep its drop at the strap ends within what the chip's limit leaves
after the block's measured drop. The block's power and drop are in
``runs/``.

Report port and interrupt
-------------------------

The report port is timed on ``core_clk`` against the DSP's input
registers, which must be clocked by ``core_clk``. ``irq`` is a level and
may be synchronized into another clock domain.

After each pass the block shows eight reports in rank order on the
valid/ready port. A report is taken in a cycle in which ``report_valid``
and ``report_ready`` are both high, ``report_data`` stays unchanged while
``report_valid`` is high, and the next report is shown in the cycle after
a transfer. The DSP may hold ``report_ready`` low for any time, or high
before a report is shown, and can take one report a cycle.

``irq`` is a level, high while ``IRQ_STATUS & IRQ_ENABLE`` is not zero. The
``REPORTS`` interrupt is set when report 0 of a pass becomes valid, whatever
``report_ready`` does, so a DSP may wait for the interrupt before it takes
the first report. ``ACCEPTED`` is set when report 7 has been taken. Both
stay set until firmware clears them in ``IRQ_STATUS``. A new pass cannot
start until all eight reports are taken, and a start while any report
waits is refused with cause ``REPORTS_PENDING``. The report fields are
given in the Reports section of :doc:`specification`, and the registers in
:doc:`interface`.
