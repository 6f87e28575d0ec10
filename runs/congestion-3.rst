Crossings of the middle row and channel heights
===============================================

``groute-10`` is the global route of ``cts-2``, the flow as it landed with
its second crossing pass. It overflowed three times as much as ``cts-1``
without that pass::

   met1     396529   237281   59.84%   10 /  1 / 16521
   met2     317921   187886   59.10%    1 / 23 / 12808
   met3     240971   117016   48.56%    7 /  1 / 1889
   met4     143773    36555   25.43%    1 /  6 / 2037
   Total   1099194   578738   52.65%   19 / 31 / 33255

   middle row SRAMs  15922   north row  12857   upper channel  1925
   lower channel       876   east strip   517   middle gaps      510

The second pass cut 144 more nets, all of them made by repair, and placed
most of them over the passages' share, in passages far from the nets' pins.
The wire length rose from 4.73 to 5.51 m, and the extra length ran along
the upper channel, whose wires then spilled over the north row.

Two causes were found.

The first is that repair puts buffers on the straight route of a net, over
the middle-row SRAMs too, and legalization moves each to the nearer side of
the row. A buffer of a net whose pins are all in one channel then makes a
new crossing. ``flow/settle.tcl`` now moves every cell that lies over the
middle row or its halo to the channel where more of its nets' pins lie,
before each legalization in placement and after the tree and its repair.
With it the second crossing pass finds no net (``place-5``)::

   middle row: 354 cells moved to the channel of their nets
   middle-row crossings: 362 nets
   middle row: 76 cells moved to the channel of their nets
   middle-row crossings: 0 nets

The second is the height of the channels. The nets that cross each
vertical cut through a channel were counted from their pins' bounding boxes
after the tree of ``cts-1``. The upper channel, 170 um high, had up to 567
such nets, and the lower one, 246 um high, up to 592. At about 20 tracks in
each 6.9 um tile after derating, the upper channel holds about 490 and the
lower one about 710. The lower channel's share of the height therefore
went from 0.57 to 0.50, which gives 204 um and 211 um.

``place-5``, ``cts-3`` and ``groute-11`` are that flow. The crossing
passages were given 80% of their tracks, less the 3 um next to each SRAM
edge (70, 70, 70 and 128 crossings), in place of 60%.

=====================  ==========  ==========  ==========
Figure                 groute-9    groute-10   groute-11
=====================  ==========  ==========  ==========
lower share            0.57        0.57        0.50
crossing passes        1           2           1 (+ 0)
crossings              184         328         362
overflow, total        10,493      33,255      12,392
middle row SRAMs       7,526       15,922      10,463
north row SRAMs        1,224       12,857      219
upper channel          918         1,925       662
lower channel          276         876         613
wire length (m)        4.73        5.51        5.14
=====================  ==========  ==========  ==========

With equal heights the upper channel no longer spills (peak cut 547 nets
at 204 um, lower channel 537 at 211 um), but the middle row still
overflows. Of the 272 nets in its blocked tiles, 124 are passage wires,
because the passages carry 362 crossings where about 340 fit, and most of
the rest run between the lower channel and cells in the strip east of
grid3, cutting the corner of grid3. The cells of the spectral multiplier's
rotation sit partly in that strip and in the upper channel, where the dense
south-east end of the lower channel pushed them, and the rotation's paths
read -14.6 ns on global-route parasitics, through wires of up to 0.23 pF
driven by single-strength gates.

The crossings were traced to their units:

=================================================  =========
Crossing, source to destination                    Nets
=================================================  =========
registers to the capture and replica SRAMs (host)  73
capture and replica read data to the registers     32
FFT write-back to the banks' port 0                about 75
spectrum copy from the banks' port 1               39
replica B products to the rotation multiplier      44
scan chains                                        12
other                                              about 87
=================================================  =========

Spectrum copy on port 0
-----------------------

The spectrum copy read the banks on port 1, whose pins face the upper
channel, and its 32 data bits crossed down to the spectrum SRAM. It now
reads port 0, which faces the spectrum SRAM across the lower channel. The
last write-back of forward stage 9 is requested in cycle 2,868 and the
first copy read in cycle 2,870, so the two uses of port 0 never meet, and
the bench's assertion of one bank writer at a time holds. The bench passes
all 16 items on the new RTL.

``place-6``, ``cts-4`` and ``groute-12`` are the flow of ``groute-11`` on
that RTL:

======================  ==========  ==========
Figure                  groute-11   groute-12
======================  ==========  ==========
crossings               362         333
crossings from banks    39          9
  to the spectrum
overflow, total         12,392      11,152
middle row SRAMs        10,463      9,291
upper channel           662         856
lower channel           613         307
north row SRAMs         219         209
wire length (m)         5.14        5.05
setup WNS after tree    +0.050      -0.126
hold WNS after tree     +0.044      +0.020
======================  ==========  ==========

The passages still carry about 333 crossings where 338 are planned, and
the global router still leaves crossing and corner wires over the middle
row. The largest group left is the spectral multiplier's rotation, split
between the lower channel, the strip east of grid3 and the upper channel:
58 crossings start at the replica B products or inside the rotation. On
global-route parasitics the design reads -11.79 ns of setup slack and
-2.56 ns of hold slack, through the detoured wires.

Trials that were not adopted
----------------------------

``groute-11`` was also routed with the derating of met2 and met4 lifted in
the passages by ``set_global_routing_region_adjustment``. The router then
reported 43.7 million met2 resources for 0.32 million before, and 17,384
overflow, so the command's result was not used.

A placement with the strip east of grid3 blocked (no rows beside the middle
row) planned 405 crossings in place of 362, because the strip's cells then
went to both sides. It stopped in legalization (DPL-0033) on taps of rows
that the blockage covered in part. The strip keeps its rows.

Antenna repair after ``groute-11`` inserted 3,271 diodes and 375 jumpers
and then rerouted 18,779 nets on one thread for over 40 minutes without
ending. It was stopped, and ``flow/groute.tcl`` leaves antenna repair out while the
route overflows. The detailed route of the dirty pass (``route-1``) starts
from ``groute-12``.
