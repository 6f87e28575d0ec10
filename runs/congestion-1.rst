Global-route congestion across the middle SRAM row
==================================================

``groute-1`` is the placement ``place-2`` routed globally by
``flow/groute.tcl`` (0.2 adjustment on met1 to met4, congestion allowed so
that the map stays)::

   met1 / met2 / met3 / met4 overflow   1,706 / 9,788 / 81 / 293
   total                                11,868
   setup WNS ss after global route      -6.81 ns   (placed: +0.518)

Diagnosis
---------

92% of the overflow (10,913) lies on tiles of the middle-row SRAMs, which
have no capacity on met1 to met4. It shows as straight vertical crossings
over capture, bank0 and grid3: the router does not detour a segment some
300 um sideways to a gap, so the segment stays over the SRAM. 440 nets join
the two channels, against about 430 vertical tracks after derating in the
three 40 um gaps (about 91, 90 and 96) and the strip east of grid3 (about
155). By unit, the FFT datapath and control take 106 (80 inside the
butterfly), the rotation multiplier of the spectral multiplier 66, the
combiner's lags 46, capture read data 43, registers and APB bus 40, the
NCO 37, the spectrum copy 34, the APB windows 32 and the sequencer 26.

The flat placer chooses a side for each datapath freely and cuts through
multipliers: 29,000 of the rotation multiplier's 40,000 um2 sat in the
upper channel, and the worst path after global route (-6.8 ns) runs inside
it. The global placer also diverged in every run and fell back to an
overflow of 0.23, at a target density of 0.60 against a minimum feasible
density of 0.56 that it reports itself.

Trials
------

==========  ==============================================  ========  =========  =========
Run         Change                                          Crossing  Overflow   WNS (ns)
==========  ==============================================  ========  =========  =========
groute-1    flow as committed                               440       11,868     -6.81
groute-2    lower channel's share of the channel height     445       8,171      -4.84
            0.55 to 0.69, one tie cell a load, synthesis
            buffers removed
groute-3    groute-2 and cells moved to their unit's        352       9,587      -2.41
            channel before timing-driven placement
==========  ==============================================  ========  =========  =========

In ``groute-3`` the units landed on their planned sides and the crossings
fell to 352, but the upper channel, only 102 um of rows at a share of 0.69,
overflowed horizontally and its nets detoured over the north row (3,361).
Region-based derating that left the gaps less derated broke the router's
capacities (GRT-0113), an inclusive placement region was ignored, and an
exclusive fence held its cells while the rest did not converge.

Third trial
-----------

The next run combined a lower-channel share of 0.61 (upper channel 130 um
of rows), the units seeded in their planned channels, a placement density
of 0.69 and one tie cell a load. It was made twice, once with the 64 flops
of the FFT write register held in the upper channel during timing-driven
placement (``groute-4``) and once with them free (``groute-5``).

==========  ========  =====================================  ========  ================
Run         Crossing  Overflow met1 / met2 / met3 / met4     Total     WNS placed / GR
==========  ========  =====================================  ========  ================
groute-4    285       5,049 / 6,808 / 628 / 482              12,967    +0.254 / -6.53
groute-5    300       419 / 1,698 / 230 / 92                 2,439     +0.107 / -3.54
==========  ========  =====================================  ========  ================

Held in the upper channel, the write register settled above bank0, and its
64 nets dropped straight over bank0 to the port 0 pins, so the overflow
rose. It saved 15 crossings, not the 60 estimated. Left free, the register
stayed beside the banks and the overflow fell to 2,439. Of that, 1,643 still
lies over the middle row, mostly over bank1 and grid3, and 447 is in the
upper channel. The worst path after global route runs from the twiddle
register into the butterfly multiplier. The global placer still diverged at
0.69 and fell back to its best snapshot (GPL-0324), with an overflow of
0.13 in ``groute-5``.

A first attempt stopped in global route with GRT-0029: placement repair had
inserted a ``sky130_fd_sc_hd__probe_p_8``, whose pins the router can't
reach. The committed placement holds no probe or ``lpflow`` cell, but the
flow doesn't exclude them. They go on the dont-use list in the next change
of ``flow/common.tcl``.

Conclusion and next step
------------------------

Even with every unit on its side about 350 crossings are built into the
plan, near the 430 tracks there are. The settings of ``groute-5`` cut the
overflow to a fifth, but not to zero, and its slack after global route is
-3.54 ns. The next step is either the write register held at a gap rather
than above a bank, or the plan's fallback, the banks turned by 90 degrees,
which goes to the design review first. The scripts of ``groute-5`` are not
adopted yet. Detailed routing waits for a global route without overflow.
