Interface
=========

This page gives what is seen at the ports and in the registers of ``acq``,
enough to verify the block from outside. The arithmetic behind the grid and
report values is in :doc:`specification`.

Ports
-----

=========================  ===  =====  ==========  ====================================
Port                       Dir  Width  Clock       Function
=========================  ===  =====  ==========  ====================================
``core_clk``               in   1                  core clock, 75 MHz
``core_rst_n``             in   1      async       core reset, active low
``sample_data``            in   24     core_clk    ``{I[11:0], Q[11:0]}``
``sample_valid``           in   1      core_clk    one sample in this cycle
``report_data``            out  48     core_clk    peak report
``report_valid``           out  1      core_clk    report shown
``report_ready``           in   1      core_clk    DSP takes the report
``irq``                    out  1      core_clk    interrupt, active high, level
``apb_pclk``               in   1                  APB clock, 25 MHz
``apb_presetn``            in   1      async       APB reset, active low
``apb_psel``               in   1      apb_pclk    APB3
``apb_penable``            in   1      apb_pclk    APB3
``apb_pwrite``             in   1      apb_pclk    APB3
``apb_paddr``              in   16     apb_pclk    byte address, bits 1:0 ignored
``apb_pwdata``             in   32     apb_pclk    APB3
``apb_prdata``             out  32     apb_pclk    APB3
``apb_pready``             out  1      apb_pclk    APB3
``apb_pslverr``            out  1      apb_pclk    APB3
``scan_en``                in   1                  scan shift enable, 0 in use
``scan_mode``              in   1                  scan test mode, 0 in use
``scan_in``                in   8                  chain inputs, bit 7 on apb_pclk
``scan_out``               out  8                  chain outputs, bit 7 on apb_pclk
=========================  ===  =====  ==========  ====================================

``sample_data`` and ``sample_valid`` are registered at the port. A sample is
taken in every cycle in which ``sample_valid`` is high, back to back if need
be. ``report_data``, ``report_valid`` and ``irq`` come straight from
registers.

Report port
~~~~~~~~~~~

A report is transferred in a cycle in which ``report_valid`` and
``report_ready`` are both high. While ``report_valid`` is high,
``report_data`` does not change. ``report_ready`` may be held low for any
time and may be high before ``report_valid``. The eight reports of a pass
follow in rank order, and the next one is shown in the cycle after a
transfer.

Registers
---------

Byte addresses on ``apb_paddr``. Unlisted bits read 0 and ignore writes.
Reset values are 0 unless given.

======  ================  ======  =================================================
Offset  Name              Access  Fields
======  ================  ======  =================================================
0x000   ``ID``            RO      0x00AC0001
0x004   ``CTRL``          WO      bit 0 ``START``: write 1 to start a pass;
                                  reads 0 without an error
0x008   ``STATUS``        RO      bit 0 ``BUSY``, bit 1 ``REPORTS_PENDING``,
                                  bit 2 ``CORE_READY`` (always 1 when read)
0x00C   ``ERROR``         RW      bits 2:0 cause of the last refused access;
                                  any write clears it
0x010   ``IRQ_ENABLE``    RW      bit 0 ``REPORTS``, bit 1 ``ACCEPTED``
0x014   ``IRQ_STATUS``    W1C     bit 0 ``REPORTS``: first report of a pass shown;
                                  bit 1 ``ACCEPTED``: all eight taken
0x018   ``GRID_SAT``      W1C     bits 3:0, saturation flag of grid 0 to 3
0x01C   ``HYP_LAST``      RW      bits 1:0, hypotheses of a pass minus one
0x020   ``WINDOW_START``  RW      bits 31:0, count of the first window sample
0x024   ``SAMPLE_COUNT``  RO      bits 31:0, valid samples since core reset
0x028   ``OFFSET_STEP``   RW      bits 8:0
0x02C   ``LAG_BASE``      RW      bits 8:1 (bit 0 reads 0)
0x030   ``ENERGY_SHIFT``  RW      bits 4:0
0x034   ``PASS_COUNT``    RO      bits 12:0, accepted starts since core reset
0x038   ``HYP_CYCLES``    RO      cycles of the last completed hypothesis
0x040   ``FREQ0``         RW      bits 31:0; ``FREQ1`` to ``FREQ3`` at 0x050,
                                  0x060, 0x070
0x044   ``RATE0``         RW      bits 31:0; ``RATE1`` to ``RATE3`` at 0x054,
                                  0x064, 0x074
0x048   ``ROT0``          RW      ``{re[15:0], im[15:0]}``; reset 0x7FFF0000;
                                  ``ROT1`` to ``ROT3`` at 0x058, 0x068, 0x078
======  ================  ======  =================================================

``irq`` is high while ``IRQ_STATUS & IRQ_ENABLE`` is not zero. The interrupt
``REPORTS`` is set in the cycle in which report 0 of a pass becomes valid,
whatever ``report_ready`` does, so a DSP may wait for it before it takes any
report. ``ACCEPTED`` is set when report 7 is taken.

SRAM windows
~~~~~~~~~~~~

Each window maps 512 words at consecutive word addresses.

===============  =========  ======
Range            SRAM       Access
===============  =========  ======
0x1000-0x17FF    capture    RO
0x2000-0x27FF    replica A  RW
0x2800-0x2FFF    replica B  RW
0x4000-0x47FF    grid0      RW
0x4800-0x4FFF    grid1      RW
0x5000-0x57FF    grid2      RW
0x5800-0x5FFF    grid3      RW
===============  =========  ======

Errors
~~~~~~

An access that is refused ends with ``apb_pslverr`` high, changes nothing,
reads 0, and records its cause in ``ERROR``:

=====  ===================  ====================================================
Cause  Name                 Access
=====  ===================  ====================================================
1      ``BUSY``             a write to any register other than ``ERROR``,
                            ``IRQ_ENABLE``, ``IRQ_STATUS`` and ``GRID_SAT``,
                            or any SRAM window access, while ``BUSY``
2      ``REPORTS_PENDING``  ``START`` while reports of the last pass wait
3      ``LATE_WINDOW``      ``START`` with ``WINDOW_START`` not ahead of the
                            sample count
4      ``BAD_ADDRESS``      an unmapped address, or a write to the capture
                            window
=====  ===================  ====================================================

The start check uses the sample count of the core cycle in which the write
is taken: the start is accepted when ``WINDOW_START - SAMPLE_COUNT``, as a
signed 32-bit number, is zero or more, so the first window sample has not
arrived yet. ``BUSY`` is checked before ``REPORTS_PENDING``, and that before
``LATE_WINDOW``. An unmapped address gives ``BAD_ADDRESS`` even while
``BUSY``. Any access to an SRAM window while ``BUSY`` gives ``BUSY``, a write
to the capture window included. Writes to read-only registers are ignored
without an error while no pass runs, and give ``BUSY`` while one does.

While ``apb_presetn`` is low, from the third ``apb_pclk`` edge after
``core_rst_n`` falls, and until the release of either reset has passed the
synchronizers, every access ends at once with ``apb_pslverr``, reads 0, has
no effect and does not write ``ERROR``. After ``apb_presetn`` rises, an
access whose setup phase ends at one of the next four ``apb_pclk`` edges is
refused in this way, and after ``core_rst_n`` rises, one whose setup phase
ends up to the second ``apb_pclk`` edge after the second ``core_clk`` edge.
Later accesses are executed. An access that waits when ``core_rst_n``
falls, or whose setup phase ends at the first or second ``apb_pclk`` edge
after the fall, ends with ``apb_pslverr`` no later than the fourth
``apb_pclk`` edge after the fall, unless it completes with its own answer
before that.

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one address
or resource. Nothing else in the block is shared.

==============================================  ===============================================
Requests                                        Outcome
==============================================  ===============================================
APB access to an SRAM window during a pass      refused with ``BUSY``; the pass is not
                                                disturbed
APB register write during a pass                refused with ``BUSY``, except ``ERROR``,
                                                ``IRQ_ENABLE``, ``IRQ_STATUS`` and ``GRID_SAT``
``START`` while reports wait                    refused with ``REPORTS_PENDING``; the reports
                                                and ``report_data`` are untouched
``START`` whose window has begun                refused with ``LATE_WINDOW``
``GRID_SAT`` clear and a new saturation in the   the flag stays set
cycle after the clear is taken
``IRQ_STATUS`` clear in the cycle of a new      the status bit stays set
event
butterfly read and write of one bank            they never meet on one word: within a stage
                                                every word is read and written by one
                                                butterfly, and the 6 cycles of drain end the
                                                writes of a stage before the next one reads
grid read and write of the combiner             one port, reads and writes in alternate
                                                cycles; every word is written once in an
                                                offset, so no read meets a pending write
tracker reads and the combiner                  never together: the search runs after the
                                                last hypothesis
==============================================  ===============================================

The order of two APB accesses is the order of the bus, since the bridge
takes one access at a time. The cycle tables behind the FFT and grid rows
are in :doc:`engine`.
