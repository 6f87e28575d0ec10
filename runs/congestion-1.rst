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

Conclusion and next step
------------------------

Even with every unit on its side about 350 crossings are built into the
plan, near the 430 tracks there are. The next run combines a share of
about 0.61 with the units placed by channel and a placement density near
the placer's feasible 0.69, and moves the FFT write register to the upper
channel as the plan intends, which removes about 60 crossings (the A
operand, the twiddles and the lags). If that does not clear the overflow,
the plan's fallback, the banks turned by 90 degrees, is taken to the design
review. Detailed routing waits for a global route without overflow.
