First placement of the full block
=================================

``make flow`` took the full netlist (90,170 cells and 473,846 um2 after
synthesis, ten SRAMs) through the floorplan, power grid and placement stages in 13.7
minutes on 8 threads. The floorplan stage sized the outline from the cell
area after scan replacement.

=====================================  ===============================
Figure                                 place-2
=====================================  ===============================
die                                    2,533.68 x 1,689.12 um
utilization at the floorplan           45.90% (plan's definition)
utilization after placement            51.54%
cells after placement, taps in         112,643
worst setup slack, ss_100C_1v60        +0.518 ns, TNS 0
worst hold slack, ff_n40C_1v95         +0.138 ns
=====================================  ===============================

The floorplan check passed its 15 items, and the early sign-off run on the
placed database passed lock, taps, constrained, sdc and exceptions::

   PASS  utilization at the floorplan: 45.90%, 522459 um2 of cells, taps in, over 1138132 um2, for 46 +- 1
   PASS  pins on their edges: 185 pins, 0 misplaced
   SIGNOFF PARTIAL acq (not signed off): 5 passed

The worst paths at placement are the scan_mode and reset fan-outs to the
asynchronous pins, with 3 ns to spare. Timing was therefore not the
limit of this placement.

Global route
------------

A global route of ``place-1`` (the earlier netlist, same floorplan) ended
with overflow::

   met1            393123        247191           62.88%             5 /  1 / 1394
   met2            314117        193087           61.47%             0 /  4 / 7633
   met3            238388        113955           47.80%             4 /  1 / 263
   met4            141896         27103           19.10%             0 /  2 / 540
   Total          1087524        581336           53.46%             9 /  8 / 9830

About 80% of it lies over the middle SRAM row, which blocks met1 to met4.
About 460 nets join the lower and upper channels, against about 490 tracks
in the three 40 um gaps and the strip east of grid3 after the router's
derating, and about 120 of them were routed over the SRAMs. Four changes
were tried on the placement and each made it worse: a routing-only strip
east of grid3 (11,953), met4 straps kept out of the gaps (the grid broke
into islands), flops fixed beside their SRAM pins (566 crossings, -2.9 ns)
and flops moved to their unit's channel (1,288 crossings). The overflow is
open, and detailed routing waits for it.
