Hypothesis engine
=================

``acq_engine`` runs one pass: it arms the capture, processes hypotheses
0 to ``HYP_LAST`` one after another, and hands the grids to the tracker. It
contains the sequencer and four datapath units, and it multiplexes every SRAM
port between them, the capture unit, the tracker and the APB windows. The
arithmetic is bit-exact to :doc:`specification`.

================================  ==============================================
Module                            Function
================================  ==============================================
``acq_sequencer``                 pass states, schedule counters, issue strobes
``acq_nco``                       phase accumulator, sine lookup, de-chirp
                                  multiply, bit-reversed bank writes
``acq_fft``                       butterfly addressing, twiddle lookup, bank
                                  port 1 reads, write-back, spectrum copy on
                                  bank port 0
``acq_fft_butterfly``             operand swap, twiddle multiply, add, halve
                                  and saturate
``acq_specmul``                   spectral multiply and the fused first
                                  inverse stage
``acq_combiner``                  energy, shift, grid read-modify-write,
                                  saturation flags
``acq_phasor``                    10-bit phase index to cosine and sine,
                                  registered before and after the table
``acq_complex_multiplier``        two-stage complex multiply, optionally by the
                                  conjugate
================================  ==============================================

Every multiplier of the engine is a complex multiplier of two stages. The
coefficient is split into a low half (unsigned) and a high half (signed). The
first stage registers each of the eight half products on its own, and the
second stage adds them, with the high products shifted up by the width of the
low half. The combiner's squares are split in the same way into four
products. The split is exact integer arithmetic.

The NCO, the FFT datapath, the spectral multiplier and the combiner each run
on their own ``acq_clock_gate``. A gate is enabled while its unit is issued
work or holds a valid bit anywhere in its pipeline, including the cycle of its
last SRAM request, so that the request registers return to idle. The
sequencer, the port multiplexers and the saturation flags run on ``clk``.

Timing conventions
------------------

The sequencer works one cycle ahead of the SRAMs. In the cycle in which it
asserts an issue strobe, the unit computes the addresses and registers them,
so every SRAM address, enable and write data comes from a flip-flop, at most
through the phase multiplexer of the engine. In the tables below, cycle 0 is
the cycle in which a read request is driven to an SRAM, and the issue is
cycle -1. SRAM read data are registered in the wrapper at the end of cycle 1
and are used in cycle 2.

Hypothesis cycles are counted from the first capture read of the load
(hypothesis cycle 0) and are request cycles.

Pass sequence
-------------

=================  ===========================================================
Event              Cycle
=================  ===========================================================
``pass_start``     cycle p, accepted only in ``IDLE``
``busy``           high from p + 1
``capture_arm``    high in p + 1 only
``capture_done``   cycle c; the capture port belongs to ``acq_capture`` up to
                   and including c
first load issue   c + 1
hypothesis 0       cycle 0 is c + 2
hypothesis h + 1   cycle 0 is cycle 45,304 of hypothesis h
``hyp``            advances at the edge that ends cycle 45,302 of the previous
                   hypothesis, in time for the first load issue in 45,303
``track_start``    high in cycle 45,303 of the last hypothesis
``track_done``     cycle t
``pass_done``      high in t + 1 only; ``busy`` is low from t + 1, so
                   ``busy`` falls in the cycle in which ``pass_done`` is high
=================  ===========================================================

``HYP_CYCLES`` (``hyp_cycles``) is updated one cycle after a hypothesis ends
and holds the count of the last completed one. It counts hypothesis cycles 0
to 45,303 and therefore reads 45,304.

Schedule of one hypothesis
--------------------------

=========================  ================  ================  ============
Segment                    Reads             Writes            Length
=========================  ================  ================  ============
load                       capture 0-511     banks 5-516       512
forward stage s (1 to 9)   F + 0 to F + 255  F + 6 to F + 261  262
spectrum copy              banks 2870-3381   spectrum          514
                                             2872-3383
offset o (0 to 15)         see below                           2,620
total                                                          45,304
=========================  ================  ================  ============

F = 512 + 262 (s - 1). Offset o starts at O = 3,384 + 2,620 o and
contains, relative to O:

=========================  =================  =================  ==========
Segment                    Reads              Writes             Length
=========================  =================  =================  ==========
fused first stage          spectrum and       banks 10, 12,      518
                           replicas 0-511     ... 520
inverse stage s (2 to 9)   I + 0 to I + 255   I + 6 to I + 261   262
combine tail               grid, see below    grid, up to 2618   6
=========================  =================  =================  ==========

I = 518 + 262 (s - 2). Offset 15 ends at hypothesis cycle 45,303.

Butterfly pipeline
------------------

The same pipeline serves every forward stage and inverse stages 2 to 9.
Butterfly i of stage s pairs positions a and b = a + 2^(s-1), where a is i
with a zero inserted at bit s - 1. Because inserting a zero keeps the parity,
position a lies in bank ``parity(i)`` and b in the other bank, so both banks
are read on port 1 and written on port 0 in the same cycles and at the same
words.

=====  =====================================================================
Cycle  Action
=====  =====================================================================
-1     issue: both bank words and the twiddle phase index (2m, or -2m
       modulo 1024 for the inverse) are registered
0      port 1 read requests; the phase is folded to two table indices and
       registered
1      SRAM read, data registered in the wrapper; table lookup and sign,
       registered
2      operand swap by ``parity(i)``; operands and coefficient registered
       beside the multiplier
3      first multiplier stage
4      second multiplier stage
5      add, subtract, halve and saturate; results routed to the banks and
       registered in the write register
6      port 0 write requests from the write register; the SRAMs write at
       the end of the cycle
=====  =====================================================================

Twiddle index 0 needs a result equal to B. The coefficient of the multiplier
is W + 1 bits wide, and for m = 0 it is set to 2^(W-1) with a zero sine, so
``(B * 2^(W-1)) >>> (W-1)`` gives B exactly through the same pipeline. The
inverse twiddle uses the phase -2m, which negates the sine exactly because
the quarter-wave table is symmetric.

The read registers stand beside the banks' port 1 pins, up to a
millimetre from the multiplier, so the operands cross to it in a cycle of
their own (cycle 2). The read to write latency is six cycles, from the read
request in cycle 0 to the write request in cycle 6, and a stage has six
cycles of drain.

The write addresses are computed again in cycle 5 from a counter of written
butterflies and from the stage, which the sequencer holds until the next
stage starts. Each stage has exactly 256 butterflies, so the counter returns
to 0 at every stage end.

Stage boundaries
~~~~~~~~~~~~~~~~

Hypothesis cycles measured in simulation (``FFT_WIDTH`` 16):

========================  ==========  ===========  =========  ==========  ==========
Stage                     First read  First write  Last read  Last write  Next read
========================  ==========  ===========  =========  ==========  ==========
forward 1                 512         518          767        773         774
forward 2                 774         780          1029       1035        1036
forward 3                 1036        1042         1291       1297        1298
forward 4                 1298        1304         1553       1559        1560
forward 5                 1560        1566         1815       1821        1822
forward 6                 1822        1828         2077       2083        2084
forward 7                 2084        2090         2339       2345        2346
forward 8                 2346        2352         2601       2607        2608
forward 9                 2608        2614         2863       2869        2870 (copy)
fused, offset 0           3384        3394         3895       3904        3902
inverse 2, offset 0       3902        3908         4157       4163        4164
inverse 9, offset 0       5736        5742         5991       5997        6004 (fused)
inverse 2, offset 15      43202       43208        43457      43463       43464
inverse 9, offset 15      45036       45042        45291      45297       45304 (load)
========================  ==========  ===========  =========  ==========  ==========

Inverse stages 3 to 8 of every offset follow the same 262-cycle pattern. In
every stage the butterflies are read in 256 consecutive cycles and written
six cycles later, with no stall. The first read of the next stage is
requested in the cycle after the last write request of the stage, so every
operand is read after it was written. Within a stage every word is read and
written by one butterfly only, and the write comes six cycles after its own
read, so a port 1 read never meets a port 0 write to the same word in one
cycle. The engine carries an assertion of this rule for both banks, and the
SRAM model reported no simultaneous read and write in any run.

The fused stage writes its last two pairs in cycles 518 and 520 of the offset,
while inverse stage 2 reads from cycle 518 and writes from cycle 524. Those
pairs are k = 254 and 255 (words 127 and 255), which stage 2 reads only in
its last cycles, and the first reads of stage 2 (words 0 and 1) were written
in cycles 10 and 266.

Fused first inverse stage
-------------------------

The spectral products are issued in the order P[0], P[256], P[1], P[257],
..., one a cycle, and each pair is written as soon as its second product is
done. The spectrum is read at ``(k + d) mod 512``. The sequencer holds d and
steps it by ``OFFSET_STEP`` at each offset, starting from
``-8 * OFFSET_STEP`` modulo 512.

=====  =====================================================================
Cycle  Action
=====  =====================================================================
-1     issue: spectrum and replica addresses registered
0      read requests on spectrum, replica A and replica B port 0
1      SRAM read, data registered in the wrappers
2      spectrum and replica words registered beside the multipliers
3      S'·conj(A) and S'·conj(B), first stage
4      second stage, a and b (W + 2 bits)
5      R·b, first stage; a delayed
6      second stage, r (W + 3 bits)
7      P = sat_W((a + r) >>> 1), registered
8      P[k] is held; for P[k + 256], X and Y are formed and registered in
       the write register with X in bank ``parity(k)``
9      bank port 0 write requests, word ``bitrev9(k)[8:1]`` in both banks
=====  =====================================================================

The pair k is therefore read in cycles 2k and 2k + 1 of the offset and
written in cycle 2k + 10. The halving of two W-bit values cannot leave the
W-bit range, so X and Y need no saturation logic.

NCO and spectrum copy
---------------------

=====  =====================================================================
Cycle  Action
=====  =====================================================================
-1     issue n; capture address registered; for n = 0 the phase and the
       rate sum are cleared and ``FREQ`` and ``RATE`` are registered
0      capture read request; phase[n] folded to table indices; the phase
       advances by ``FREQ`` + n · ``RATE``
1      SRAM read; table lookup and sign, registered
2      complex multiply by the conjugate phasor, first stage
3      second stage
4      ``>>> 12``, routed to bank ``parity(n)`` at word ``bitrev9(n)[8:1]``
5      bank port 0 write request
=====  =====================================================================

The copy reads position k on port 0 of bank ``parity(k)`` in cycle 0 and
writes spectrum word k in cycle 2. Port 0 is used because its pins face the
spectrum SRAM across the lower channel, so the copied data do not cross the
middle SRAM row. The last write-back of forward stage 9 is requested in
cycle 2,868 and the first copy read in cycle 2,870, so the two uses of
port 0 never meet. The spectrum write data come from the
bank wrapper's read register through an AND-OR select that is zero outside
the copy, so the spectrum data pins stay still while the FFT runs.

Combiner
--------

In inverse stage 9, butterfly i writes q[i] (X) and q[i + 256] (Y). The
combiner computes ``u = (i - LAG_BASE) mod 512``. The butterfly carries a
lag when ``u[7:6]`` is 0, the lag is t = ``u[5:0]``, and it is Y when
``u[8]`` is 1. Because ``LAG_BASE`` is even, lags 2j and 2j + 1 share a grid
word and come from consecutive butterflies, the even one first.

=====  =====================================================================
Cycle  Action (relative to the butterfly read)
=====  =====================================================================
5      lag test on the butterfly index, registered
6      X or Y taken from the FFT write register
7      squares, first stage; for an odd lag the grid read is registered
8      squares, second stage; grid read request (odd lag only)
9      ``>> ENERGY_SHIFT`` and clamp to 65,535, registered
10     even lag: energy held; odd lag: both fields added to the word read,
       clamped, registered with the saturation result
11     grid write request
=====  =====================================================================

Reads fall in cycles I + 8 + i and writes in I + 11 + i for odd i, so reads
and writes of the grid alternate and never share a cycle. Each grid word is
read and written once in an offset. The last grid write of an offset comes
at the latest in cycle 2,618 of it (for lag 63 on butterfly 255). The
saturation flag of grid h is set at the end of the cycle of the write
request and is kept until a ``grid_saturated_clear`` pulse on its bit. A set and a clear in
the same cycle leave the flag set.

SRAM ports by phase
-------------------

===============  ============================  ===========================
SRAM port        Busy                          Idle
===============  ============================  ===========================
capture 0        ``acq_capture`` writes while  host (``host_sel`` 0)
                 the capture is armed; load
                 reads otherwise
bank0, bank1 0   load, butterfly and fused     not used
                 stage writes, copy reads
bank0, bank1 1   butterfly reads               not used
spectrum 0       copy writes, product reads    not used
replica A, B 0   product reads                 host (``host_sel`` 1, 2)
grid0-3 0        combiner while a hypothesis   host (``host_sel`` 4 to 7)
                 runs, tracker reads after
                 ``track_start``
===============  ============================  ===========================

A port whose owner targets another SRAM sees zeros on its address and write
data (grids, capture and replica data) or the held registers of the last
owner (banks, spectrum and replica addresses), so its inputs do not toggle
while it is disabled. On the banks the unit that wrote last keeps the
address and data pins until another unit writes, except that the FFT's write
register also carries replica writes while the engine is idle (see below).
``host_*``, ``track_*`` and ``capture_*`` requests must come from flip-flops
in their units, because they reach the SRAM pins through the multiplexer
only.

Replica writes
~~~~~~~~~~~~~~

Host writes to replica A and replica B pass through the FFT's bank write
register (``bank_p0_wdata`` in ``acq_fft``), so their data cross the middle
SRAM row on the wires that carry butterfly results from the arithmetic to
the banks' port 0. The register takes ``host_wdata`` only while ``busy`` is
low, when no butterfly result is in flight, so the butterfly pipeline and
the schedule are unchanged. Host reads of the replicas and every access to
the capture and grid windows keep the direct path.

=====  =====================================================================
Cycle  Action
=====  =====================================================================
0      host write request on ``host_*`` (cycle 4 of an access in
       :doc:`host`); ``host_wdata`` is loaded into both words of the write
       register, and the address into ``replica_write_addr``
1      replica write request from ``replica_a_write`` or ``replica_b_write``
       and ``replica_write_addr``, with the data of word 0 (replica A) or
       word 1 (replica B)
2      the SRAM writes
=====  =====================================================================

The extra cycle is not seen at the APB port. ``access_done`` is still given
in cycle 0, and the acknowledge toggle changes in cycle 1. The next access
can reach ``acq_regs`` only after that toggle has passed the APB end's
synchronizer, the APB end has ended the access (at least three more
``apb_pclk`` edges with an APB3 master, since a new setup phase follows the
edge at which ``apb_pready`` is seen), and the new request has passed the
core end's synchronizer. A read of the same word or a ``START`` is therefore
executed at least 14 cycles of ``core_clk`` after the replica has written,
at any phase of the two clocks. A replica write that meets a pass is refused
in its execute cycle and loads nothing. A ``core_rst_n`` that falls in
cycle 1 can drop the write, and the access then ends with ``apb_pslverr``,
because the APB end cannot have seen the acknowledge yet.

Decisions
---------

The following points are not fixed by :doc:`specification` and are decided
here:

* ``HYP_CYCLES`` counts to the end of the combine tail of offset 15, which
  holds the last grid write, so it reads 45,304 for every ``LAG_BASE``. The
  last grid write itself falls between cycles 45,110 and 45,302 depending on
  ``LAG_BASE``.
* ``busy`` falls in the cycle in which ``pass_done`` is high.
* The first load issue follows ``capture_done`` by one cycle.
* ``FREQ`` and ``RATE`` are registered in the NCO at the first load issue,
  and ``ROT`` in the spectral multiplier, so the register file reaches the
  datapath through flip-flops.
* The fused stage issues P[k] and P[k + 256] back to back and keeps no
  product buffer.
