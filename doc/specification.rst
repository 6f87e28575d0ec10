PITTSBORO-ACQ specification
===========================

PITTSBORO-ACQ is the NPSS acquisition engine of the NB-IoT satellite modem.
It captures a window of 512 samples from the front-end decimator, removes a
Doppler chirp from it once for each of up to four rate hypotheses, and
correlates each de-chirped spectrum with two half-NPSS replica spectra at
sixteen circular frequency offsets. The energies of 64 lags are accumulated
in one grid SRAM per hypothesis, and the eight strongest distinct peaks of a
pass are sent to the modem DSP.

The block is one flat level, ``acq``, on sky130hd at 75 MHz
(``core_clk``, 13.333 ns) with an APB3 slave on ``apb_pclk`` (25 MHz,
asynchronous). It holds ten SRAM macros. The ports, registers and the
outcome of colliding requests are given in :doc:`interface`. The floorplan
and clocking are derived in :doc:`floorplan`.

.. toctree::

   interface
   engine
   host
   floorplan
   integration
   design_review

Operation
---------

Firmware loads the two replica SRAMs, programs the settings of each
hypothesis and the window start, and writes ``CTRL.START``. A pass then runs
without firmware help:

1. Capture. The capture unit counts every valid sample in a free-running
   32-bit counter. From the sample whose count equals ``WINDOW_START`` it
   writes 512 consecutive valid samples to capture SRAM words 0 to 511.
2. For each hypothesis ``h`` from 0 to ``HYP_LAST``:

   a. De-chirp load. The NCO reads the 512 samples in order, multiplies each
      by the conjugate NCO phasor of hypothesis ``h`` and writes the result to
      the FFT banks at the bit-reversed position.
   b. Forward FFT of 512 points, in place in the two banks.
   c. Spectrum copy from the banks into the spectrum SRAM.
   d. For each of the sixteen offsets: the spectral multiplier forms the
      product spectrum and writes it through the first inverse stage into
      the banks, the remaining eight inverse stages run in place, and the
      combiner adds the energies of 64 lags into grid ``h``.

3. Peak search. The tracker scans the grids of hypotheses 0 to ``HYP_LAST``
   eight times and takes one distinct peak per scan.
4. Reports. The eight peaks leave on the report port in rank order, and the
   interrupt announces them as soon as the first one is valid.

The engine is busy from the accepted start until the peak search ends.
Firmware steps frequencies, rates and the window between passes, and reads
the grids and the capture SRAM through the APB windows while no pass runs.

Number formats and arithmetic
-----------------------------

Every step below is bit-exact, and the reference model in ``model/`` follows
it. ``W`` is the parameter ``FFT_WIDTH`` (12 to 16). ``x >>> n`` is an
arithmetic shift right, which rounds towards minus infinity.
``sat_W(x)`` limits ``x`` to the range of a signed W-bit number.

Samples and the capture word
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``sample_data`` is ``{I[11:0], Q[11:0]}``, two's complement. A capture word
holds I sign-extended to 16 bits in bits 31:16 and Q sign-extended to 16 bits
in bits 15:0.

Complex words in the FFT banks and the spectrum SRAM hold the real part in
bits 31:16 and the imaginary part in bits 15:0, each a W-bit number
sign-extended to 16 bits. Replica words and ``ROT`` have the same layout, but
only the top W bits of each half are used (bits 31:32-W and 15:16-W).

Sine table
~~~~~~~~~~

One quarter-wave table serves the NCO and the twiddles::

   T16[k] = floor(32767 * sin(pi * k / 512) + 0.5),   k = 0 .. 256
   T[k]   = T16[k] >>> (16 - W)

A phase index ``p`` of 10 bits (1/1024 of a turn) gives ``sin`` and ``cos``
by quadrant ``q = p[9:8]`` and ``k = p[7:0]``:

===  ===============  ===============
q    sin              cos
===  ===============  ===============
0    T[k]             T[256-k]
1    T[256-k]         -T[k]
2    -T[k]            -T[256-k]
3    -T[256-k]        T[k]
===  ===============  ===============

NCO
~~~

Each hypothesis has a frequency ``f`` (``FREQ``) and a rate ``r`` (``RATE``),
both 32-bit two's complement in units of 2^-32 turn per sample and 2^-32 turn
per sample squared. For sample n = 0 .. 511, with 32-bit wrapping sums::

   phase[0] = 0          step[0] = f
   phase[n+1] = phase[n] + step[n]
   step[n+1]  = step[n] + r

   p = phase[n][31:22]
   y_re = (I * cos + Q * sin) >>> 12
   y_im = (Q * cos - I * sin) >>> 12

The product is the sample times exp(-j 2 pi phase / 2^32). Neither result
can leave the W-bit range, because the largest magnitude is about 0.71 of it.
``y`` is written to FFT position ``bitrev9(n)``.

FFT banks and positions
~~~~~~~~~~~~~~~~~~~~~~~

FFT position ``i`` (0 to 511) lives in bank ``parity(i)``, the XOR of all nine
bits of ``i``, at word ``i[8:1]``. The two operands of every radix-2 pair
differ in one bit, so they always lie in different banks.

Butterfly
~~~~~~~~~

Both transforms are radix-2 decimation in time with bit-reversed input and
natural-order output, in nine stages ``s`` = 1 .. 9. In stage ``s`` the pair
is ``(a, b = a + 2^(s-1))`` for every ``a`` whose bit ``s-1`` is zero, and the
twiddle index is ``m = (a mod 2^(s-1)) * 2^(9-s)`` (0 to 255). With
``c, s`` from the sine table at phase index ``p = 2m``::

   forward:  t_re = (B_re * c + B_im * s) >>> (W-1)
             t_im = (B_im * c - B_re * s) >>> (W-1)
   inverse:  t_re = (B_re * c - B_im * s) >>> (W-1)
             t_im = (B_im * c + B_re * s) >>> (W-1)
   m = 0:    t = B, with no multiply

   X = sat_W((A + t) >>> 1)      written to position a
   Y = sat_W((A - t) >>> 1)      written to position b

Each stage halves the data, so the forward transform gives the DFT divided
by 512.

Spectrum copy
~~~~~~~~~~~~~

The forward output ``S[k]`` (natural order, at position ``k``) is copied to
spectrum SRAM word ``k``.

Spectral multiply and the fused first inverse stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Offset ``o`` = 0 .. 15 uses the circular shift
``d = ((o - 8) * OFFSET_STEP) mod 512``. For k = 0 .. 511, with
``S' = S[(k + d) mod 512]``, ``A = RA[k]``, ``B = RB[k]`` and ``R = ROT`` of
the hypothesis::

   a_re = (S'_re * A_re + S'_im * A_im) >>> (W-1)      S' * conj(A)
   a_im = (S'_im * A_re - S'_re * A_im) >>> (W-1)
   b_re = (S'_re * B_re + S'_im * B_im) >>> (W-1)      S' * conj(B)
   b_im = (S'_im * B_re - S'_re * B_im) >>> (W-1)
   r_re = (R_re * b_re - R_im * b_im) >>> (W-1)        R * b
   r_im = (R_re * b_im + R_im * b_re) >>> (W-1)
   P[k] = sat_W((a + r) >>> 1)                         each part

``a`` and ``b`` need W+2 bits and ``r`` W+3. The inverse transform takes
``P`` in bit-reversed order, so its first stage pairs ``P[k]`` with
``P[k+256]`` for k = 0 .. 255. Its twiddle is one::

   X = sat_W((P[k] + P[k+256]) >>> 1)       position bitrev9(k)
   Y = sat_W((P[k] - P[k+256]) >>> 1)       position bitrev9(k) + 1

Both positions have word ``bitrev9(k)[8:1]``, one in each bank. Inverse
stages 2 to 9 then follow the butterfly above.

Combiner
~~~~~~~~

The inverse output ``q[n]`` is in natural order. The 64 lags
``n = (LAG_BASE + t) mod 512``, t = 0 .. 63, are used (``LAG_BASE`` is even).
For each::

   e   = (q_re * q_re + q_im * q_im) >> ENERGY_SHIFT
   e16 = min(e, 65535)
   word  = o * 32 + (t >> 1)          of grid h
   field = bits 15:0 for even t, bits 31:16 for odd t
   sum   = field + e16
   field = min(sum, 65535)

The saturation flag of grid h is set when ``e > 65535`` or ``sum > 65535``,
so every clipped value is flagged.

A grid therefore holds 16 offsets by 64 lags of 16-bit energies, and
accumulates over passes until firmware writes it. The saturation flag of a
grid is sticky until firmware clears it in ``GRID_SAT``.

Peak search
~~~~~~~~~~~

A grid entry is ``(h, o, t)`` with its energy ``E``. After the last
hypothesis the tracker runs eight scans over the entries of grids 0 to
``HYP_LAST`` in the order h, then o, then t, each ascending. An entry is
eligible in a scan if no peak already taken has ``|o - o'| <= 1`` and
``|t - t'| <= 1``, whatever its hypothesis. The scan takes the eligible
entry of the largest energy, and of equal energies the first in scan order.
Offsets and lags are not circular for this rule. At least 1,024 entries are
scanned and seven peaks exclude at most 63, so every scan finds a peak.

Reports
~~~~~~~

Peak ``i`` of the scans (rank ``i``, 0 first) is sent as one 48-bit report:

=======  =========  ===============================================
Bits     Field      Value
=======  =========  ===============================================
15:0     energy     ``E``
24:16    lag        ``n = (LAG_BASE + t) mod 512``
28:25    offset     ``o``
30:29    hyp        ``h``
31       saturated  saturation flag of grid ``h`` when the search ends
34:32    rank       ``i``
47:35    pass       passes started before this one since core reset,
                    modulo 8192 (0 for the first)
=======  =========  ===============================================

Schedule
--------

Cycles of ``core_clk`` for one hypothesis:

===========================================================  =======
Phase                                                        Cycles
===========================================================  =======
de-chirp load, one sample a cycle                            512
forward FFT, 9 stages of 256 butterflies and 6 of drain      2,358
spectrum copy, with 2 of drain before the spectrum is read   514
16 offsets of 512 + 8 x 256 + 54 of drain + 6 of combine     41,920
total                                                        45,304
===========================================================  =======

``HYP_CYCLES`` shows the count of the last hypothesis, from the first capture
read of its load to the end of the combine tail of its offset 15, so it
reads 45,304. The last grid write falls a little earlier, between cycles
45,110 and 45,302, as ``LAG_BASE`` moves the lags in the last stage. The
specification's limit is 47,250. A pass also spends the capture (512 valid
samples from the window start, about 80,000 cycles at 480 ksps) and the
peak search (4,096 cycles for each hypothesis and 22 more, 16,406 for
four). Four hypotheses take about 198,000 cycles after the capture, well
inside the 750,000 cycles of the NPSS period.

Butterfly pipeline
~~~~~~~~~~~~~~~~~~

A butterfly of stages 2 to 9 reads one operand from each bank on port 1 and
writes both results on port 0. Its read request is driven in cycle 0 and
latched by the SRAM at the edge that ends cycle 0. Read data arrive after the
falling edge of cycle 1 and are captured in the SRAM wrapper at its end. The
operands are registered again beside the multiplier in cycle 2, the twiddle
multiply takes cycles 3 and 4, the add, scale and saturate cycle 5, and the
write request is driven from the write register in cycle 6, so the SRAM
writes at the end of cycle 6, six cycles after the read request. Stages
follow each other with 6 cycles of drain: the last butterfly of a stage is
read in cycle 255 of it and written in cycle 261, and the first butterfly of
the next stage is read in cycle 262. A port 1 read never meets a port 0
write to the same word in one cycle, because
within a stage every word is read and written by one butterfly only.

SRAM wrapper
~~~~~~~~~~~~

Every SRAM stands behind ``acq_sram_512x32`` or ``acq_sram_256x32``. A read
requested in cycle ``t`` shows on the wrapper's ``rdata`` from the edge that
ends cycle ``t+1``, and ``rdata`` holds until the next read of that port.
Read data therefore never cross a unit before they are registered, and each
read has half a period from the SRAM pins to one flip-flop beside them.

Units
-----

=================  ===========================================================
Module             Function
=================  ===========================================================
``acq``            top: ports, input and output registers, SRAMs
``acq_apb``        APB3 slave, toggle handshake to the core domain
``acq_regs``       registers, APB windows, start checks, interrupt
``acq_capture``    sample counter and window capture
``acq_engine``     one hypothesis after another: sequencer and datapath
``acq_sequencer``  pass, hypothesis, offset and stage sequencing, SRAM ports
``acq_nco``        phase accumulator, sine lookup, de-chirp multiply
``acq_fft``        butterfly pipeline, twiddles, bank addressing
``acq_specmul``    spectral multiply with the fused first inverse stage
``acq_combiner``   energy, shift and grid read-modify-write
``acq_tracker``    peak search and report port
``acq_sine_rom``   quarter-wave table (generated by ``model/sine_table.py``)
wrappers           ``acq_sram_512x32``, ``acq_sram_256x32``,
                   ``acq_clock_gate``, ``acq_sync``, ``acq_reset_sync``
=================  ===========================================================

SRAM ports by phase:

===============  ===============================  ============================
SRAM             port 0                           port 1
===============  ===============================  ============================
capture          capture write, load read, APB    tied off
bank0, bank1     load, butterfly and fused        butterfly read
                 stage writes, copy read
spectrum         copy write, multiply read        tied off
replica A, B     multiply read, APB               tied off
grid0 to grid3   combiner read-modify-write,      tied off
                 tracker read, APB
===============  ===============================  ============================

Clocks
------

``core_clk`` clocks every core register and the clock pins of every used
SRAM port. ``apb_pclk`` clocks the APB side of ``acq_apb`` and its reset
synchronizer. Every signal between the domains passes a two-flop
synchronizer (``acq_sync``), and the data that go with it are held until the
other side answers.

Clock gates (``acq_clock_gate`` on ``sky130_fd_sc_hd__sdlclkp_4``, test
enable on ``scan_en``) stop the NCO, the FFT datapath, the spectral
multiplier, the combiner and the tracker while they are idle.

Resets
------

``core_rst_n`` and ``apb_presetn`` are asynchronous, active low. Each reaches
its own domain through ``acq_reset_sync`` (asserted at once, released after
two edges of the domain's clock). In ``scan_mode`` the synchronizers are
bypassed and the raw pins reset the logic.

The APB bridge is cleared from both sides. Each domain samples the other
domain's synchronized reset through a two-flop synchronizer of its own
clock, which its own reset clears and which is used as a synchronous clear
of that domain's end of the bridge only, so each end is cleared at an edge
of its own clock. A reset clears its own end's toggle at once, and each
toggle passes one flop more than that synchronizer in the receiving domain,
so the toggle never arrives before the clear. No toggle is left half way and
no held access is replayed. Held address and data have no reset.

``core_rst_n`` alone
   Every core register takes its reset value. A running pass and any waiting
   reports are dropped, ``report_valid`` and ``irq`` are low, and the sample
   counter restarts at zero. SRAM contents are kept, except a word whose
   window write the reset cut, which holds the old or the new word, and the
   capture SRAM and the grids of a cut pass, which are unknown. The APB end
   is cleared at the third ``apb_pclk`` edge after the pin falls, and from
   then on every access ends at once with ``apb_pslverr``. An access that
   waits at that edge ends with ``apb_pslverr`` too, unless its answer had
   already left the core, and then it completes with that answer. This holds
   until the release has passed both synchronizers.

``apb_presetn`` alone
   The APB end returns to idle at once, and while ``apb_presetn`` is low an
   access ends at once with ``apb_pslverr``, so none is accepted. The core
   end is cleared at the third ``core_clk`` edge after the pin falls. An
   access that the core had already taken completes there, and its answer
   is dropped. Core registers, a running pass and the report port are not
   affected.

Both together
   Both domains take their reset values.

Each reset must be held low for at least 8 cycles of ``apb_pclk`` and 24
cycles of ``core_clk`` (320 ns at the nominal clocks), with both clocks
running. That covers the clear of the other end through its synchronizer
and the longest pipeline (the butterfly, 6 cycles), with margin. The counts
are in :doc:`host`.

No port accepts a transfer while the logic behind it is in reset: samples
are ignored and ``report_valid`` is low during ``core_rst_n``, and APB
accesses end with an error.

Scan
----

Full scan uses eight chains, ``scan_in[6:0]`` to ``scan_out[6:0]`` on
``core_clk`` and ``scan_in[7]`` to ``scan_out[7]`` on ``apb_pclk``. No chain
crosses a domain or ends on the first stage of a synchronizer. The ports
stand in the RTL, with the outputs tied low until stitching. ``scan_en``
opens every clock gate. ``scan_mode`` bypasses the reset synchronizers.

Known limitations
-----------------

Both transforms halve the data in every stage, so a correlation peak leaves
the inverse transform far below full scale. The peak of the sustained
workload (the ``workload`` case of the testbench) is 47.4 LSB of the inverse
output at ``FFT_WIDTH`` 16, with a real part of 20 and an imaginary part of
43, at offset 10 and lag 93. The reference model prints this figure with
``python3 model/acq_model.py --case tests/cases/workload``.

The grid accumulates the square of the inverse output. At ``ENERGY_SHIFT`` 0
the workload's peak adds 2,249 to its entry in one pass, and the 1,024
entries of that pass lie between 0 and 2,249 with a median of 8. A pass of
this level therefore fills about 3.4% of a grid field, and 29 passes fit
before the field saturates. The peak is still detected, 8.2 dB above the next
report. Its amplitude is about 2 LSB below a floating-point evaluation of
the same case (an energy of 2,249 against 2,431.9), mostly because of the
rounding towards minus infinity in the 18 halving stages.
``python3 model/make_cases.py`` prints the margin and both energies. At
``FFT_WIDTH`` 12 the model's command above with ``--width 12`` finds a
largest output of 3.2 LSB at offset 5 and lag 63, so the peak is lost in
rounding there, which is why the width stays at 16.
