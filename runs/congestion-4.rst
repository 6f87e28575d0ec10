Global-route derating and the passages
======================================

``groute-12`` overflowed by 11,152, nearly all of it in tiles over the
middle-row SRAMs. The guides that ran over them were listed from the
database. Of 199 nets with guides more than 14 um inside a middle-row SRAM,
91 were passage wires and most of the rest were nets of cells in the strip
east of grid3. The passage wires were routed on met2 and met1 only, even
where met4 was free. A tile column of a gap showed a vertical capacity of
15 to 17 tracks with 16 to 18 in use::

   violation type: Vertical congestion
   comment: capacity:17 usage:18 overflow:1
   bbox = (1738.8000, 738.3000) - (1745.7000, 745.2000) on Layer -

The flow set the platform's 20% derating on met1 to met4 for every tile.
met4 carries no cell pin, so its derating only took passage tracks, and in
the gaps there is no cell whose pins need met2's share either. The tree of
``cts-4`` was routed again with other values, nothing else changed:

========================================  =========  =========  ==============
Derating met1 / met2 / met3 / met4        Overflow   met4 use   Over SRAMs (a)
========================================  =========  =========  ==============
0.2 / 0.2 / 0.2 / 0.2 (``groute-12``)     11,152     18.7%      9,291
0.2 / 0.2 / 0.2 / 0                       6,007      18.0%      5,038
0.2 / 0.1 / 0.2 / 0 (``groute-13``)       3,870      16.1%      3,213
0.2 / 0.05 / 0.2 / 0                      395        13.8%      n/r
0.15 / 0.05 / 0.15 / 0 (``groute-14``)    183        12.9%      0
0.1 / 0 / 0.1 / 0                         303        9.6%       n/r
========================================  =========  =========  ==============

(a) two-dimensional overflow in tiles over the middle-row SRAMs, from the
congestion report. n/r: not recorded.

The last row had more capacity than ``groute-14`` and overflowed more, so
the router's result is not monotonic at this level, and ``groute-14``'s
values were taken. ``flow/common.tcl`` holds them for the global route and
for the passage shares of ``flow/crossings.tcl``.

On ``groute-13`` the overflow that was left lay over grid3's east half and
in the strip east of it. That passage held rows and the cells of the
spectral multiplier's rotation, and its 123 crossings were routed over
grid3. ``place-7`` (``cts-5``, ``groute-15``) gives a passage that holds
rows half its tracks instead of 80%, so the crossings moved to the gaps
(82, 82, 82 and 87). With ``groute-13``'s derating it overflowed by 236.

Trials that were not adopted
----------------------------

``place-8`` removed the strip's rows and blocked it for placement. The
cells that lived there went to both channels, and the crossings rose from
333 to 419. Legalization then stopped on six taps that were left outside
any row (DPL-0004, DPL-0033).

``place-9`` moved the rotation (162 registers and 14,463 gates that feed
only them from the spectral multiplier's registers) back into the lower
channel after the timing-driven placement. The crossings fell from 333 to
289, but the lower channel's south-east end had no room for 8,000 cells,
and legalization spread the rotation over up to 443 um::

   lower channel: 162 registers and 14463 gates held, 7999 cells moved
   setup WNS, slow        -18.603 ns

``place-11`` fenced the same cells into the lower channel with a region
before the timing-driven placement. The global placer kept every other cell
out of the region, reported ``GPL-0302 Target density 0.6900 is too low for
the available free area`` and planned 689 crossings. It was stopped.

``place-13`` fenced the same cells into a region sized for them at the
lower channel's east end (578 um wide), with the lower channel's share of
the height raised to 0.55. The global placer stopped at once::

   [ERROR GPL-0301] Utilization 182.019 % exceeds 100%.

It counted 62,210 um2 of fixed instances inside the 107,008 um2 region,
which the taps there do not explain. This was not pursued further.

Clock gates
-----------

On ``groute-14`` the worst hold paths ended at the spectral multiplier's
registers, whose clock arrived 1 ns after the mean at the fast corner. Its
clock gate stood in the upper channel beside its enable logic, with its
registers in the lower channel, and the gated clock crossed the middle row
ahead of the tree (2.71 ns through the gate at the slow corner, 1.43 ns more
to the tree's root). ``flow/settle.tcl`` now moves each clock gate to the
centre of the registers that it clocks before the crossings are planned.
In ``place-10`` that centre fell over the middle row for the spectral
multiplier's gate (523 registers below the row, 91 above), and the
settling of the middle row, which counts the pins of every net of a cell,
sent it to the upper channel by its clock input. The gate is now placed at
the centre of its registers in the channel that holds most of them, which
leaves it below the row.

``place-10``, ``cts-6`` and ``groute-16`` are the flow of ``groute-14``'s
derating, the passage shares of ``place-7`` and the clock gates:

=======================  ==========  ==========  ==========  ==========
Figure                   groute-12   groute-13   groute-15   groute-16
=======================  ==========  ==========  ==========  ==========
derating met1/2/3/4      0.2 each    .2/.1/.2/0  .2/.1/.2/0  .15/.05/.15/0
crossings                333         333         333         333
strip passage            123         123         87          84
overflow, total          11,152      3,870       236         194
over middle-row SRAMs    9,291       3,213       22          1
setup WNS after tree     -0.126      -0.126      -0.005      -0.010
core skew after tree,    0.366       0.366       0.361       0.381
ss (ns)
setup WNS at global      -11.79      n/r         -4.198      -2.939
route (ns)
hold WNS at global       -2.555      n/r         -2.368      -1.891
route, ff (ns)
=======================  ==========  ==========  ==========  ==========

The setup misses at global route are the rotation's paths, which still
cross the middle row up to three times through passage buffers. The hold
misses at global route are paths from ``scan_en`` to the scan-enable pins,
which the flow leaves free and sign-off holds constant in each mode. The
setup figure after placement of ``place-10`` (-7.02 ns) is the static scan
enable's buffer chain in the same way.

Antenna repair, left out while the route overflowed, was run on
``groute-15`` on one thread. It took 414 s and brought the router's count
from 1,183 violations to 46, with 168 diodes, so it is back in
``flow/groute.tcl``.
