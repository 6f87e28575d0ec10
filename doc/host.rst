Host side and peak tracker
==========================

Four units stand between the engine and the ports of ``acq``. Their
behaviour at the ports is given in :doc:`interface`, and this page gives how
they reach it, cycle by cycle.

===============  ==============================================================
Module           Function
===============  ==============================================================
``acq_apb``      APB3 slave on ``apb_pclk``, toggle handshake to the core domain
``acq_regs``     register map, refusal causes, start checks, SRAM windows,
                 interrupt
``acq_capture``  sample port registers, sample counter, window capture
``acq_tracker``  peak search over the grids, report port
===============  ==============================================================

All four units, the engine and the wrappers are clocked by ``core_clk``,
except the APB end of ``acq_apb``. The tracker runs on its own clock gate.

APB bridge
----------

Handshake
~~~~~~~~~

The APB end takes an access at the edge that ends its setup phase. It stores
the address, direction and write data in holding registers, inverts the
request toggle and holds ``apb_pready`` low. The core end sees the toggle
through a two-flop synchronizer and one more flop, copies the held access into its own
registers and passes it to ``acq_regs`` as a one-cycle strobe. When
``acq_regs`` answers, the core end stores the read data and the error flag
and sets the acknowledge toggle equal to the request. The APB end sees the
acknowledge through its own two-flop synchronizer and one more flop, loads ``apb_prdata`` and
``apb_pslverr`` from the stored answer and raises ``apb_pready`` for the
last cycle of the access. Every value that crosses is held from before its
toggle changes until the other side has answered, and the holding registers
have no reset.

``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` come from registers. With
the core domain ready, ``apb_pready`` is high between accesses.

The number of wait states depends on the phase of the two clocks. The
following counts were measured with ``core_clk`` at 13.333 ns and
``apb_pclk`` near 40 ns over all phases:

=============================================  ===========
Access                                         Wait states
=============================================  ===========
register read or write, SRAM window write      5 or 6
SRAM window read                               7 or 8
refused in ``acq_regs``                        5 or 6
any access while the core domain is not ready  0
=============================================  ===========

On the core side an access takes these cycles of ``core_clk`` from the edge
at which the request toggle leaves the extra flop:

=====  =========================================================
Cycle  Action
=====  =========================================================
1      core end takes the access into its registers
2      strobe to ``acq_regs``, address decoded into registers
3      execute: checks, register writes, start, window request
4      ``access_done`` with the answer
5      acknowledge toggle and stored answer changed
=====  =========================================================

An SRAM window read drives its request in cycle 4 and takes the wrapper's
read data at the end of cycle 8, so it answers five cycles later than a
register access. Cycle 3 is the core cycle in which the access is taken, in
the sense of :doc:`interface`.

Resets
~~~~~~

Each end samples the other domain's synchronized reset through an
``acq_sync`` of its own clock (``u_core_ready`` on ``apb_pclk``,
``u_apb_ready`` on ``core_clk``), which its own reset clears. The output is
used as a synchronous clear of that end only, so the end changes only at an
edge of its own clock. A reset clears the toggle of its own end at once, and
the other end receives that toggle through its two-flop synchronizer and the
extra flop, one stage behind the clear. The constraints bound the path from
each synchronized reset to the first flop of the other end's ``acq_sync`` at
half a core period, less than a period of either clock, so that the clear
and the cleared toggle reach the receiving end in that order even when a
first flop resolves late.

=====================  ===================================  ================================
Event                  APB end                              Core end
=====================  ===================================  ================================
``core_rst_n`` low     cleared at the third edge after the  reset
                       fall; a waiting access and every
                       new one end with ``apb_pslverr``;
                       request toggle to 0
``apb_presetn`` low    reset; ``apb_pready`` and            cleared at the third edge after
                       ``apb_pslverr`` high, so every       the fall; request seen and
                       access ends at once with an error    acknowledge to 0; an access
                                                            already passed to ``acq_regs``
                                                            completes there and its answer
                                                            is dropped
=====================  ===================================  ================================

Edges are counted from the fall, the first being the one at which the
synchronizer's first flop samples the reset, and each count grows by one
when that flop resolves late. An access whose setup phase ends before the APB end is
cleared is taken as usual and then ends with ``apb_pslverr`` at the edge
after the clear, so an access waiting when ``core_rst_n`` falls ends no
later than the fourth ``apb_pclk`` edge after the fall. This holds also
when ``acq_regs`` had already executed it. Only an access whose acknowledge
toggle had changed before the fall may complete instead, with its own
answer.

While a reset has not yet passed the synchronizers after its release, the
end concerned still behaves as in reset. After ``apb_presetn`` rises, the
APB end leaves reset at the second ``apb_pclk`` edge and sees the core
ready two edges later, so an access whose setup phase ends at one of the
next four edges is refused. After ``core_rst_n`` rises, the core leaves
reset at the second ``core_clk`` edge, and an access whose setup phase ends
up to the second ``apb_pclk`` edge after that is refused. A refused access
ends at once with ``apb_pslverr``, reads 0 and has no effect, and an error
that the bridge gives during a reset is not written to ``ERROR``.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

A reset must last until the other end is cleared, so that its own end,
whose synchronizers it holds at 0, finds the other end's toggle at 0 after
the release. The minimum in the Resets section of :doc:`specification`
covers these steps:

==============================================  ====================  ===================
Step                                            ``core_rst_n``        ``apb_presetn``
==============================================  ====================  ===================
first edge, first flop of the other end's       1 of ``apb_pclk``     1 of ``core_clk``
synchronizer
second flop                                     1                     1
edge that clears the other end                  1                     1
first flop resolving late                       1                     1
longest pipeline emptied                        6 of ``core_clk``     none
needed                                          4 of ``apb_pclk``,    4 of ``core_clk``
                                                6 of ``core_clk``
==============================================  ====================  ===================

The minimum holds twice the ``apb_pclk`` cycles and four times the
``core_clk`` cycles that are needed.

Registers
---------

``acq_regs`` executes every access in one cycle (cycle 3 above). The start
checks and the refusal causes use the state of that cycle. ``STATUS.BUSY`` is
the engine's ``busy`` or the cycle of the ``pass_start`` strobe, so it is high
from the cycle after an accepted start.

==================  ===========================================================
Access              Effect
==================  ===========================================================
``CTRL`` write,     when accepted, ``pass_start`` is high for one cycle after
``START`` = 1       the execute cycle and ``PASS_COUNT`` counts it; the pass
                    number in the reports is ``PASS_COUNT`` before the count
``ERROR`` write     clears the cause, whatever the data
``IRQ_STATUS``      write 1 to clear; an event in the same cycle wins
write
``GRID_SAT`` write  ``grid_saturated_clear`` pulses for one cycle for every
                    bit written 1, in the cycle after the execute cycle; a
                    saturation in that cycle keeps its flag; the read value
                    is the engine's flags
window access       one request on ``host_*`` in the cycle after the execute
                    cycle; a read takes ``rdata`` of the addressed wrapper at
                    the end of the fourth cycle after the request; a replica
                    write reaches its SRAM one cycle after the request (see
                    :doc:`engine`)
==================  ===========================================================

When several causes apply, the first of this list is recorded:

1. ``BUSY`` for any SRAM window access while busy.
2. ``BAD_ADDRESS`` for a write to the capture window and for an unmapped
   address, busy or not.
3. ``BUSY`` for a write to any register other than ``ERROR``,
   ``IRQ_ENABLE``, ``IRQ_STATUS`` and ``GRID_SAT`` while busy, read-only
   registers included.
4. ``REPORTS_PENDING`` for ``START``.
5. ``LATE_WINDOW`` for ``START``.

``irq`` is a register loaded with the next value of
``|(IRQ_STATUS & IRQ_ENABLE)``, so it changes at the same edge as either
register.

``FREQ``, ``RATE`` and ``ROT`` of the hypothesis on the engine's ``hyp`` reach
the engine through a multiplexer without a register, and the engine
registers them where they are used.

The window requests select the SRAM with ``host_sel``:

========  ==========
host_sel  SRAM
========  ==========
0         capture
1         replica A
2         replica B
4 to 7    grid0 to grid3
========  ==========

The read wait of four cycles covers the engine's port multiplexer with up to
two register stages. The wrapper keeps ``rdata`` until the next read of its
port, and no other unit reads these ports while the engine is idle.

Capture
-------

``sample_data`` and ``sample_valid`` are registered at the port in
``acq_capture``. ``SAMPLE_COUNT`` counts the valid samples that have left
this port register, so a valid sample in the port register carries the
number ``SAMPLE_COUNT`` of that cycle. After ``core_rst_n`` rises, samples
are taken from the third rising edge of ``core_clk``, and the first has
number 0. The start check compares ``WINDOW_START`` with this count in
the execute cycle of the ``START`` write.

The sample and its match bit (number equal to ``WINDOW_START``) then move
through three more stages:

=====  ======================================================
Stage  Content
=====  ======================================================
1      port registers, number given by ``SAMPLE_COUNT``
2      match bit computed and registered with the sample
3      delay
4      window control: start, word count, next write
5      write register driving ``capture_we`` and its data
=====  ======================================================

The window starts with the first valid sample in stage 4 whose match bit is
set, in a cycle in which ``capture_arm`` has risen or has risen since the
start. The following valid samples go to words 1 to 511, each word as
``{sign-extended I, sign-extended Q}``. ``capture_done`` is high for one
cycle, in the cycle after the one in which the write of word 511 is driven.

A ``START`` executed in cycle t with ``WINDOW_START`` equal to
``SAMPLE_COUNT`` finds sample ``WINDOW_START`` in stage 1 in cycle t or
later, so it reaches stage 4 in cycle t + 3 or later. ``pass_start`` is high
in t + 1, so ``capture_arm`` may rise as late as t + 3, two cycles after
``pass_start``. The engine raises it in t + 2. With samples back to back,
the sample is caught for every arm delay of 0 to 2 cycles and missed for 3.

Peak tracker
------------

Scan timing
~~~~~~~~~~~

Let cycle 0 be the cycle in which ``track_start`` is high and
N = ``HYP_LAST`` + 1. The tracker reads one grid word (two entries) a cycle
through ``track_en``, ``track_sel`` and ``track_addr``, grid 0 to N - 1 and
word 0 to 511 in each, which is the scan order h, o, t. Scan s (0 to 7)
requests its words in cycles 2 + s (512 N + 2) to 1 + s (512 N + 2) + 512 N,
with two idle cycles between scans.

A word requested in cycle c is handled as follows:

=========  ==============================================================
Cycle      Action
=========  ==============================================================
c          request, through the engine's multiplexer to grid port 0
c + 2      read data in the wrapper's ``p0_rdata``
c + 3      word of the selected grid registered, eligibility of both
           entries against the peaks taken
c + 4      larger eligible entry of the word (the even lag on a tie)
c + 5      running best of the scan updated (a later entry must be larger)
=========  ==============================================================

At the end of cycle c + 5 of the last word of a scan the best entry is stored
as the next peak. The first word of the next scan reaches eligibility in that
cycle + 1, so it is checked against the new peak. The last word of scan 7 is
requested in cycle 4,096 N + 15, and ``track_done`` is high in cycle
4,096 N + 22 (16,406 for four hypotheses, 4,118 for one).

An entry is not eligible when a peak already taken lies within one offset and
one lag index of it, whatever its hypothesis. An ineligible entry counts as
smaller than every eligible one, also one of energy 0.

Report timing
~~~~~~~~~~~~~

Report 0 is shown, ``report_valid`` rises and ``IRQ_STATUS.REPORTS`` is set
at the same edge, the one that raises ``track_done``. ``irq`` rises at the
same edge when ``REPORTS`` is enabled. The engine drops ``busy`` one cycle after ``track_done``,
and ``STATUS.REPORTS_PENDING`` equals ``report_valid``, so no ``START`` can
slip between the end of the search and the reports.

After a transfer of report i, report i + 1 is shown in the next cycle, so
eight reports leave in eight cycles when ``report_ready`` stays high. After
the transfer of report 7, ``report_valid`` falls, and ``IRQ_STATUS.ACCEPTED``
is set at the edge that ends the transfer cycle. The saturation bit of each report
is the engine's flag of its grid at the edge that stores peak 7, the lag
field is ``(LAG_BASE + t) mod 512`` with ``LAG_BASE`` taken at
``track_start``, and the pass field is the count of starts before this one.

The tracker's clock gate is open from ``track_start`` until the cycle after
report 7 is taken. ``scan_en`` opens it in test.
