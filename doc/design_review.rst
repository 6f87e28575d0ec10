Design review
=============

The plan of ``acq``, which is the specification with its floorplan and
clocking, was reviewed against the requirements before design work began.
Concrete cases were worked through it step by step and its budgets were
recomputed. Only faults that could be shown with a failing case were kept,
and each was fixed in the plan. Rows DR-1 to DR-13 come from that review,
and rows R2-1 to R2-4 from a second reading of the plan. Rows R3 and R4
review the second and third floorplans, rows F-1 to F-5 release 1.0,
and rows F-6 to F-12 the third floorplan's first routed run.
Any later change of the architecture is reviewed in the same way,
and its findings are added to the table with the run that covers them.

Cases that hold
---------------

The following cases were worked through the plan and needed no change:

* both resets asserted together
* the FFT hazards between stages, with natural-order output and six cycles
  of drain
* the bank mapping, with parity taken as the XOR of all nine position bits
* the grid read-modify-write on port 0 alone
* the ECO route from the south edge through the 40 um strip east of the
  keep-out, within its 6.9 ns input budget
* the half-period SRAM read, with about 4.6 ns left after skew
* the logic depth of one stage, about 11 ns at the slow corner
* the static IR drop, about 5 mV on met5 straps fed at both ends at a 27 um
  pitch, where 36 mV is allowed
* the schedule, with 45,304 cycles a hypothesis and 261,216 cycles for a
  pass of four hypotheses and its capture

The peak search of R2-4 adds about 16,400 cycles to such a pass, which still
fits well inside the 750,000 cycles of the NPSS period.

Findings
--------

Bench runs are named by their ``test`` argument, and the cases of
``test=case`` by their ``case`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 33 20

   * - Row
     - Case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Four hypotheses share one start frequency. The chirp inside the
       window (0.64 Hz at 600 Hz/s) is far below a 937.5 Hz bin, so every
       grid receives the same energies and none follows its rate across
       passes.
     - high
     - Each hypothesis has its own ``FREQ``, ``RATE`` and ``ROT``. Firmware
       steps each frequency by its rate times the pass interval.
     - ``test=case``, ``case=hypotheses``
   * - DR-2
     - Capture starts at the first valid sample after the start has crossed
       the APB handshake. Windows then slip by 1 to 3 samples between
       passes, and a slip of one sample costs 1.8 dB of accumulated peak.
     - medium
     - A free-running 32-bit sample counter and ``WINDOW_START`` in
       samples. Capture starts at the sample whose count equals it.
     - ``test=window``
   * - DR-3
     - One peak with half-bin and half-sample residuals fills all eight
       reports with its own neighbours and hides a second peak 6 dB down.
     - medium
     - Only distinct peaks are reported. No two reports lie within one
       offset and one lag of each other, whatever their hypotheses (rule of
       R2-4).
     - ``test=case``, ``case=peaks_straddle,carries``
   * - DR-4
     - The spectrum copy writes its last word on port 0 in cycle 513, while
       offset 0 reads port 0 from cycle 512.
     - low
     - Two cycles of drain after the copy (514 cycles). A hypothesis takes
       45,304 cycles.
     - ``test=workload``
   * - DR-5
     - A reset of one domain alone leaves the APB toggle handshake half
       way. After a core reset alone a held pass start is replayed, and an
       access during a core reset has no effect or hangs the bus.
     - high
     - Either reset clears both ends of the bridge, in the form given in
       R2-2. An access during a core reset ends with ``apb_pslverr``.
     - ``test=core_reset``, ``test=apb_reset``, ``test=resets``
   * - DR-6
     - ``report_ready`` is held low past the next pass start. The tracker
       is cleared while a report is shown, ``report_data`` changes under
       ``report_valid`` and peaks are lost.
     - medium
     - ``START`` while reports of the last pass wait is refused with
       ``apb_pslverr`` and cause ``REPORTS_PENDING``.
     - ``test=backpressure``
   * - DR-7
     - A peak of 20,000 a pass saturates its 16-bit grid entry after four
       passes and a neighbour 4 dB down after nine. The tracker then ranks
       the tied entries in scan order.
     - medium
     - ``ENERGY_SHIFT`` gives headroom. A saturated sum holds at 65,535 and
       sets the grid's flag in ``GRID_SAT`` and in the report.
     - ``test=case``, ``case=saturation``
   * - DR-8
     - After scan stitching ``scan_out`` is driven by functional flops in
       ``func`` and has no output budget, which leaves an unconstrained
       endpoint.
     - low
     - In ``func`` ``scan_out`` has the 5.3 ns output budget of the core
       ports.
     - sign-off timing in ``func``
   * - DR-9
     - The middle row (two 512x32, two 256x32 and three 40 um gaps) needs a
       core 2,446 um wide. With 430,000 um2 of cells at 46% only 2.1 um is
       left for both row ends, where capture's west pins and grid3's east
       pins need routes.
     - high
     - The floor is stated as about 435,000 um2 of cells. Below it the
       floorplan is redesigned and the outline is kept.
     - synthesis (cell area), floorplan (``scripts/check_floorplan.tcl``)
   * - DR-10
     - Rows flush with the die put the unused port 1 pins (``clk1``,
       ``addr1[1:0]``) of the north and south rows and the port 0 pins of
       a west-flush 512x32 on the die edge, where no wire can reach them.
     - medium
     - The core is the die less 10 um on every side, and the rows are
       flush with the core.
     - global route, detailed route
   * - DR-11
     - A halo subtraction that is not clipped counts 86,800 um2 of halo
       outside the outline, so the placed design reads 42.6% where the plan
       claims 46%.
     - medium
     - Halos are clipped to the core, in the definition of utilization and
       in the script.
     - floorplan (``scripts/check_floorplan.tcl``) at placement
   * - DR-12
     - Gaps of 50 um between SRAMs with 20 um halos leave rows 10 um wide
       that get no tap, and a cell placed there breaks the tap rule.
     - low
     - Gaps narrower than 54 um are wholly covered by the halos. The middle
       row has 40 um gaps.
     - placement (tap rule of ``signoff run --early``)
   * - DR-13
     - The port 1 address bits 7:1 of each bank sit on its east and south
       edges, so they also cross the middle row through the gaps.
     - low
     - Listed among the signals that cross the gaps, as register to
       register paths.
     - global route (congestion in the gaps)
   * - R2-1
     - Capture starts only when the 32-bit sample count equals the window
       start. A pass started with the window start already behind the count
       waits about 2^32 samples (8,948 s at 480 ksps) with the engine busy.
     - medium
     - ``SAMPLE_COUNT`` is readable. ``START`` is refused at once with
       ``apb_pslverr`` and cause ``LATE_WINDOW`` when
       ``WINDOW_START - SAMPLE_COUNT``, as a signed 32-bit number, is
       negative.
     - ``test=window``
   * - R2-2
     - A reset of one domain alone clears bridge flops asynchronously while
       the logic that they feed still runs in the other domain. Part of its
       flops can then take a strobe as high and part as low.
     - high
     - Each domain samples the other domain's synchronized reset through a
       two-flop synchronizer of its own clock, cleared by its own reset and
       used as a synchronous clear of its own end of the bridge only. Each
       toggle passes one flop more than that synchronizer in the receiving
       domain, so a toggle cleared by a reset arrives no earlier than the
       clear, and held address and data have no reset. The minimum reset
       length includes these stages.
     - ``test=apb_reset``, ``test=core_reset``, ``test=resets``,
       ``scripts/bridge_reset.sh``
   * - R2-3
     - An interrupt raised only after the eight reports are taken deadlocks
       a DSP that waits for the interrupt before it takes a report.
     - medium
     - ``irq`` (``REPORTS``) is raised when report 0 becomes valid,
       whatever ``report_ready`` does. ``ACCEPTED`` is set when report 7
       is taken.
     - ``test=backpressure``
   * - R2-4
     - The one-pass replacement rule for distinct peaks can miss the eight
       largest. Six distant peaks lie above 200. A = 100 (offset 3, lag 10)
       and B = 90 (offset 3, lag 12) fill the list, and Z = 80 (offset 3,
       lag 40) is dropped. C = 110 (offset 4, lag 11) then lies within one
       offset and one lag of both A and B. The correct result is the six,
       C and Z.
     - medium
     - After the last hypothesis the tracker scans the grids of the pass
       eight times. Each scan takes the largest entry that is not within
       one offset and one lag of a peak already taken, and of equal entries
       the first in scan order.
     - ``test=case``, ``case=peak_rule``

Open rows
---------

Row DR-8 was covered by sign-off timing on the routed database of run
``route-2``, whose constrained check, which finds every endpoint without
a budget, passed. Rows DR-10 and DR-13 concern the first floorplan. Its route
(``route-2``) left no open net, so DR-10 held there, and DR-13's crossings
were counted at its placement. On the second floorplan the route of run
``route-5`` stops after one iteration of the detailed router with the
global route's overflow unresolved. Its LVS check finds no open net, so
DR-10 holds there. The neck of R3-1 stays below 120 nets at placement
(108), but the global route overflows throughout the interior, so R3-1 and
R3-3 (no overflow in the neck and the slot) are not met. R3-2 holds: the
grid check and the IR check pass with the turned SRAMs' macro grids, and
LVS finds no open supply. R3-4 holds by the floorplan check. On the second floorplan the rows stop
10 um from the SRAMs, so a 40 um gap holds a strip of rows 20 um wide,
which gets taps at the 14 um checkerboard. DR-12's rule against untapped
rows is kept by removing strips narrower than 14 um, and the tap rule of
``signoff run --early`` checks it on every landing.

Review of the second floorplan
------------------------------

The first floorplan failed in run ``route-2``, and the floorplan of the
plan was rewritten as a ring of SRAMs facing one interior (see
:doc:`floorplan`). The new floorplan was reviewed in the same way against
the requirements and the rewritten plan, and the plan was fixed for each of
rows R3-1 to R3-4. Rows DR-9 and DR-13 concern the middle row of the first
floorplan, which the ring no longer has.

The following cases were worked through the ring and needed no change:

* every SRAM with its halo inside the core
* 46% utilization within the locked window of 618 to 620 rows
* the pins of each edge within their span, the ECO's sample pins included
* the ECO route from the south edge, about 500 um with about 6 ns available
* the half-period SRAM read, with about 4.9 ns left after the full skew
* the FFT stages, with at most about 1 mm of wire a stage
* the met5 drop over the south row, 31 mV or less

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 33 20

   * - Row
     - Case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - The north row ends about 40 um east of where a turned grid3 flush
       with the east edge begins, so the corner east of grid2 reaches the
       interior only through a neck about 40 um long and, with grid3 higher
       in its column, only 40 um high. With the registers, the bridge, the
       SRAM windows and the tracker in the corner, about 265 nets would
       pass the neck against at most 158 met3 tracks, the failure of
       ``route-2`` again.
     - high
     - grid3 stands at the bottom of its column. The corner is the fence
       ``apb_corner`` and holds only the APB end of the bridge and the
       entry of the east pins. The registers, the core side of the bridge
       and the SRAM windows stand in the interior, and the report pins in
       the gap between grid1 and grid2. The nets through the neck are
       counted at placement and must stay below 120.
     - placement (nets through the neck, ``scripts/check_floorplan.tcl``),
       global route (congestion map of the neck)
   * - R3-2
     - Turned by 90 degrees, an SRAM's met4 supply bands run east to west
       along its short edges. A met4 strap that reaches the inner band
       crosses the outer one, and a met5 strap at the chip's pitch lands
       on a band only by chance, so capture and grid3 would have no
       supply.
     - high
     - Each band of a turned SRAM gets a met5 piece of its own, joined to
       it by vias and carried into the interior to the met4 straps of its
       net. The SRAM is placed where the pieces keep met5 spacing from the
       straps.
     - supply check of the flow (``check_power_grid``), LVS, static IR
       with 6 mW on each SRAM
   * - R3-3
     - With capture at the bottom of the west column, the strip above the
       keep-out reaches the interior only through a slot of 20 um under
       capture, which also holds 11 SRAM end pins. Between 54 and 86 nets
       would share 29 met3 tracks there.
     - medium
     - Capture stands at least 60 um above the south row (about 88 met3
       tracks in the slot), turned with its control end north. Only the 25
       sample input registers stand in the strip, in the fence
       ``sample_strip``, and the capture write logic stands beside
       capture's east face.
     - floorplan (capture's position and orientation,
       ``scripts/check_floorplan.tcl``), global route (congestion map of
       the slot)
   * - R3-4
     - grid0 in R0, flush with the west edge, puts its port 0 address,
       select and clock pins on the core's west edge, where only the 10 um
       margin of the die with 21 met2 tracks and no cells reaches them.
     - low
     - grid0 is mirrored (MY), so that its control end faces the 40 um gap
       to grid1.
     - floorplan (grid0's orientation, ``scripts/check_floorplan.tcl``),
       detailed route (no open net)

Review of the third floorplan and of release 1.0
------------------------------------------------

The ring did not route (run ``groute-39``, global-route overflow 71,059),
and its netlist was found to be 46% nand2 and 12% inverters. The plan's
sections on size and floorplan were rewritten: a new netlist of about
38,000 cells, an outline derived from it, SRAM rows with two logic
channels, and a trial of two arrangements of the middle row (see
:doc:`floorplan`). The rewritten plan was reviewed in the same way (rows
R4-1 and R4-2), and release 1.0 itself gave rows F-1 to F-5.

The following cases were worked through the third floorplan and needed no
change:

* the schedule, 45,304 cycles a hypothesis, 1,946 under the goal
* the FFT stages with a six-cycle butterfly and six cycles of drain, and up
  to 12 cycles from read to write for the fused first inverse stage
* the half-period SRAM read, about 5.7 ns left after setup and skew
* the ECO's 25 sample nets in the free strip east of the keep-out, about
  6 ns for 450 um, and the report outputs with about 6.2 ns left
* the pins of each edge within their span (27 west, 51 north, 105 east)

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 33 20

   * - Row
     - Case
     - Severity
     - Fix
     - Covered by
   * - R4-1
     - At about 400,000 um2 of cells the 46% rule leaves a core about
       2,426 um wide, so the middle row's 2,326 um of SRAM leaves about
       100 um of passages. About 187 signals cross each long edge of the
       row, against about 164 tracks of met2 and met4 at a derating of 0.5.
     - high
     - The butterfly's arithmetic stands north, and firmware's replica
       writes share the butterfly's write register and wires (commit
       08c4761). Both arrangements are tried at global route, each with a
       wire budget of its passages and channel ends. The floorplan check
       holds a minimum passage width. The turned arrangement is adopted,
       since the row's passages cannot carry the 424 crossing nets at any
       derating that the router could realize, its corner holds the APB
       side of the bridge alone, and the passage between the banks takes
       120 um from each outer one.
     - runs ``place-50``, ``place-53`` and ``groute-49`` to ``groute-50``
       (``runs/middle-row-1.rst``), ``place-58`` to ``groute-77``
       (``runs/middle-row-2.rst``); passage and corner rules of
       ``scripts/check_floorplan.tcl``, seen to fail once
   * - R4-2
     - The plan set the static drop limit at 2% of 1.8 V, while the
       targets stand at ss and 1.60 V, where 2% is 32 mV and each SRAM's
       6 mW draws 3.75 mA.
     - medium
     - The power configuration's corner is ss_100C_1v60, and its feed
       points come from the third floorplan's grid.
     - the command's ir check with ``corner = "ss_100C_1v60"``
       (``signoff/acq.power.toml``): 0.709% (11.4 mV) on ``VSS`` and
       0.669% on ``VDD`` (run ``route-23``)
   * - F-1
     - The synthesized netlist had 89,503 cells, 46% of them nand2 and 12%
       inverters, because its mapping built xor, majority and carry logic
       from two-input gates. It carried about twice the nets of a mapping
       into the kit's complex cells, and that wire filled both floorplans.
     - high
     - Thirteen mappings were placed on their own outlines. ABC's area
       script with the adder map and without the quick ABC pass was chosen:
       44,648 cells, 56,287 nets, 2.857 m of half-perimeter wire. Each
       multiplier's first stage registers its half products on their own
       (commit 961d851), which left -0.296 ns at ss after the clock tree.
     - runs ``place-39`` to ``place-51`` and ``cts-32``
       (``runs/synthesis-width.rst``)
   * - F-2
     - Global placement ran at a fixed density of 0.69 without routability,
       in a placeable area whose mean fill is 46%, so the logic was packed
       well above the mean beside the SRAM pins.
     - high
     - Placement is routability driven. Its target density, 0.56, is the
       fill that the channels reach after repair and the tree (see
       :doc:`floorplan`). The routability loop's density is held to 0.62,
       since uncapped it packed the logic to 0.89 to 0.97. The placer keeps
       its own repair's buffers and spreads them, and the sine tables take
       twice their width while it runs, which took the fullest 40 um bin
       after placement from 0.91 to 0.76.
     - runs ``place-50``, ``place-65`` and ``place-82`` to ``place-86``
       (``flow/place.tcl``, ``runs/route-8.rst``)
   * - F-3
     - The global-route derating (0.15, 0.05, 0.15, 0 on met1 to met4)
       assumed more met1 than the detailed router realized: 13,079 met1
       shorts in run ``route-2``, where met1 was packed to 85%.
     - high
     - At the flow's own 0.5 on every layer the third floorplan overflows
       by 210,522 (run ``groute-75``). The global route takes 0.2, 0.2,
       0.1 and 0.1 (``flow/derating.tcl``), with no overflow since grid3's
       move (run ``groute-114``). The detailed route with these figures
       stalled at 253 violations after 13 iterations with the turned SRAMs
       flush with the core (run ``route-10``). With their pins on the met4
       tracks it ends after 16 iterations with 45, all at those pins, and
       with the pin wires straightened the sign-off command's router check
       finds none (run ``route-23``).
     - runs ``groute-80`` to ``groute-89`` (``runs/route-6.rst``),
       ``route-9`` and ``route-10`` (``runs/route-8.rst``), ``route-14``
       to ``route-20`` (``runs/route-14.rst``), ``route-21`` to
       ``route-24`` (``runs/route-21.rst``)
   * - F-4
     - The clock nets lost their non-default rule before the global route,
       and the routed skew rose from 0.353 ns after the tree to 1.592 ns at
       ss (run ``route-5``).
     - medium
     - The groute stage keeps the tree's rule. Under overflow the router
       drops it net by net and restarts its iterations each time, so the
       rule only holds on a route without overflow. Since the route has
       none, every clock net keeps it (run ``groute-116``). Skew after the
       tree is 0.394 ns at ss and 0.226 ns at ff (run ``cts-69``), and
       routed 1.383 ns at ss, 1.029 ns at tt and 0.815 ns at ff, where
       replica_b's read registers are clocked latest (run ``route-23``).
     - ``scripts/clock_skew.tcl`` on the routed database; closed with
       F-6 (0.408 ns at ss, run ``route-40``)
   * - F-5
     - Workarounds of the overflowing route stood in the flow: the detailed
       route stopped after one iteration, and the groute stage removed
       antenna diodes that landed more than 20 um from their pins.
     - medium
     - The detailed route runs 16 iterations, base and ECO, and the
       one-iteration stop is gone. The diode removal stays: on the adopted
       floorplan the antenna repair's own legalization still fails on 14
       diodes (run ``groute-116``), starting the repair again after it
       left detours (run ``groute-104``), and a repair on the routed
       database stopped with a segmentation fault (run ``route-24``).
       Since F-9 the repair legalizes every diode and none is removed.
     - ``flow/route.tcl``, ``flow/eco.tcl``; run ``groute-141``
   * - F-6
     - The clock tree was not one balanced tree. The SRAM clock pins were
       taken off the clock before the builder ran and rejoined through
       buffers of their own, relay buffers were hung on registers more
       than 150 um from their leaf driver, and the delay cells were set
       against the placement's estimate. Routed, the core-domain skew was
       1.383 ns at ss against 0.394 ns after the tree, with replica_b's
       read registers 1.17 ns after the mean.
     - high
     - The builder sees every register, SRAM clock pin and clock gate,
       with its leaves bounded by its own clustering (20 sinks within
       100 um, a buffer every 200 um). The lateness of route-23 came from
       the wire of a level-4 net that ran round bank1 (0.79 ns estimated,
       1.46 ns extracted), not from the relay buffers. The clock wires are
       estimated on met3 and met4, and the groute stage balances the tree
       again on its own route, which took the skew there from 0.907 to
       0.370 ns at ss (run ``groute-141``). Routed, it is 0.578, 0.352 and
       0.257 ns at ss, tt and ff, and the port-register skew passes the
       command (run ``route-37``). The stage's repairs take the
       balanced tree from 0.368 to 0.683 ns at ss, so the delay cell
       rounds run once more after them (run ``groute-161``), and routed
       the skew is 0.408, 0.243 and 0.171 ns at ss, tt and ff (run
       ``route-40``).
     - ``flow/cts.tcl``, ``flow/clock_tree.tcl``, ``flow/groute.tcl``;
       runs ``cts-75``, ``groute-161``, ``route-40``;
       ``scripts/clock_skew.tcl``; closed
   * - F-7
     - Timing was repaired only at the tree stage, on placement
       estimates, so setup at ss fell from +0.037 ns after the tree to
       -2.371 ns routed, and hold missed at every corner.
     - high
     - The groute stage repairs slew, capacitance and fanout, then setup
       and hold on the global route's parasitics, each followed by
       legalization and an incremental route. A repair stage on the routed
       database is written (``flow/route_fix.tcl``) but not yet part of
       the flow. Routed, hold meets at every corner, but setup at ss is
       -2.571 ns on the path from bank1's port 1 read registers into the
       FFT multiplier (run ``route-37``), which calls for a pipeline
       register. With the operand registers of commit cd5182a and the
       pocket below grid3 kept empty, hold meets at every corner and
       setup at ss misses by 1.889 ns on 33 endpoints routed, around
       grid2 at the mouth of the report gap (run ``route-40``).
     - runs ``groute-141``, ``groute-142``, ``route-37``, ``groute-161``,
       ``route-40``; open
   * - F-8
     - 2,971 slew and 142 capacitance pins were over at ss, and an SRAM
       output drove 580 fF. The read registers stood where global
       placement had pulled them, up to 1,098 um from their pins, and the
       repair chained buffers behind 252 of 384 data-out pins.
     - high
     - Each read register is moved beside its data-out pin after global
       placement and held there, and its input net is kept from the
       resizer. The floorplan check holds each within 50 um of its pin
       and was seen to fail on route-23's placement (307 faults) and on a
       copy with one register moved 200 um.
     - run ``place-99`` (34.0 um at most); ``scripts/check_floorplan.tcl``;
       564 slew and 13 capacitance pins over at ss routed (run
       ``route-37``), 527 and 11 (run ``route-40``), open
   * - F-9
     - 192 nets were over the antenna ratio. The repair after the global
       route could not legalize its diodes at the SRAMs' far pins, and the
       repair on the routed database crashed.
     - high
     - SRAM input pins carry only 0.06 um2 of gate, so distant SRAM inputs
       get a buffer at the pin. The far-edge pins are tie-offs, whose
       diodes stand beside their tie cells. Heavy single-gate loads get a
       buffer instead of a pile of diodes, the fences are lifted for the
       repair, and no diode is removed. The repair after the global route
       leaves 13 nets (run ``groute-141``), and the routed layout 110
       (run ``route-37``) and 120 (run ``route-40``), since no repair
       follows the detailed route yet.
     - ``flow/groute.tcl``; the command's antenna check; open
   * - F-10
     - Four via4 markers stood where the turned SRAMs' met5 pieces took
       vias to the core grid's met4 straps beside vias of the grid's own.
     - medium
     - A piece's via is left out where its cut would stand within via4
       spacing of a cut of the same net, whose strap the piece overlaps,
       and the stage stops on a cut of the other net nearby. No via4 pair
       stands closer than 0.8 um in the new grid.
     - ``flow/pdn.tcl``; the command's DRC, no via4 marker (runs
       ``route-37`` to ``route-40``)
   * - F-11
     - The detailed router ends with 45 violations at the turned SRAMs'
       pins, which the route stage rewrites, and the router's checker
       shows two li1 markers.
     - medium
     - The router gives each turned pin only westward or eastward met4
       access and joins it over a met3 track. With grid3's pins on the
       met3 tracks the legs remained, so the cause is the router and the
       rewrite stays. The li1 markers are a via pad meeting the seam of a
       pin's two rectangles, and the command's DRC finds nothing there.
     - ``runs/pin-access-1.rst``
   * - F-12
     - The wire budget row compared the turned arrangement with the plan's
       estimate of about 150 crossings, made for four SRAMs in the middle
       row.
     - low
     - The arrangement is held to its own tracks at the global route's
       derating, which every passage and channel cut meets (77% at the
       worst), and the row is dropped.
     - run ``place-95``; ``flow/wire_budget.tcl``
