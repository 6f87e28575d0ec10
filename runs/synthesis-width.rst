Synthesis: mapping and FFT width
================================

The first syntheses of the full ``acq`` decided the mapping script and
``FFT_WIDTH``. Each was run through the flow's synthesis stage with the
settings of ``flow/config.mk`` and, for the width trial, with
``VERILOG_TOP_PARAMS="FFT_WIDTH 12"`` or ``14``. They were taken on the RTL
of 24 December, before the interrupt and saturation-flag fixes, which move
the counts by a few cells. Slack is the worst ``core_clk`` setup slack at
ss_100C_1v60 after ``repair_design`` with zero wire length and ideal clocks,
so it is an estimate.

Mapping
-------

The stock script maps adders to the kit's full-adder cells, and their carry
chains in the 16-bit multipliers miss the period by far. Mapping for delay
without those cells, and without Yosys's quick ABC pass, was chosen.

==========================================  ======  ==========  ==========
Settings                                    Cells   Area (um2)  Slack (ns)
==========================================  ======  ==========  ==========
stock                                       33,938  360,074     -11.28
ABC_AREA, adder map, -noabc                 43,013  371,680     -2.22
ABC_AREA, no adder map                      63,202  383,140     +2.50
ABC_AREA, no adder map, -noabc (chosen)     90,939  475,377     +4.23
==========================================  ======  ==========  ==========

The chosen script also gives the area that the planned floorplan needs.
The middle SRAM row takes a core at least 2,446 um wide, which 46%
utilization gives from about 435,000 um2 of cells. The 383,140 um2 of the
next best script would have forced a different row arrangement.

FFT width
---------

Area excludes the SRAMs (2,657,730 um2 together).

=========  ======  ==========
FFT_WIDTH  Cells   Area (um2)
=========  ======  ==========
12         58,160  327,845
14         76,627  408,864
16         87,963  466,921
=========  ======  ==========

No width in the accepted range comes near the planned 38,000 cells with
this mapping, because the mapping splits the multipliers into many small
cells. The planned cell area of about 470,000 um2 is met at 16 bits. The
reference model also shows that narrower words lose the correlation peak,
since every FFT stage halves the data. The workload case's peak energy is
2,249 at 16 bits, 541 at 15, 116 at 14 and 20 at 13, and at 12 bits the peak
is lost. ``FFT_WIDTH`` therefore stays at 16. The cell count stays within
the specification's size bar of 1.5 times 76,000.
