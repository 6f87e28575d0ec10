Synthesis: mapping and FFT width
================================

Mapping of the third netlist
----------------------------

The netlist of the first two floorplans held 89,503 cells, 46% of them
nand2 and 12% inverters, because its mapping built the multipliers' xor,
majority and carry logic from two-input gates. Its wire filled both
floorplans. The mappings below keep the kit's full and half adders, or its
xor and majority cells, and were judged after placement, each on its own
outline at 46% (the row arrangement of the third floorplan, routability
driven at a density of 0.56). Nets are signal nets with two pins or more,
wire is their half-perimeter length, and slack is the worst ``core_clk``
setup slack at ss_100C_1v60 with scan flops, clock gates, OCV and
uncertainty, ideal clocks, after the placement's electrical repair and
before any timing repair. Runs place-39 to place-46 ran on the RTL
before the multipliers' first stage was split (commit 7c4f1d0), place-47
to place-51 on the RTL with each half product registered on its own
(commit 961d851).

========  ======================================  =======  =======  ======  =====  ========
Run       Settings                                Synth    Placed   Nets    Wire   Slack
                                                  cells    cells            (m)    (ns)
========  ======================================  =======  =======  ======  =====  ========
place-39  stock script                            33,458   50,367   45,082  2.812  -15.851
place-40  stock, Booth                            41,667   60,909   52,658  3.812  -15.946
place-41  ABC_AREA, Booth                         39,483   56,429   49,637  3.154  -13.666
place-42  ABC_AREA, adder map                     39,730   56,219   50,934  2.821  -14.742
place-43  ABC_AREA, adder map, -noabc             42,729   60,052   54,111  2.936   -8.311
place-44  ABC_AREA, Booth, adder map, -noabc      42,523   61,167   54,326  3.344  -10.731
place-45  wrapped operators, Booth, Han-Carlson   52,614   76,648   61,517  3.217   -8.189
place-46  wrapped operators, Booth, Kogge-Stone   56,545   81,780   66,057  3.520   -6.437
place-47  stock script                            35,962   54,723   48,377  3.250  -13.123
place-48  ABC_AREA, Booth                         40,452   58,328   50,807  3.215  -10.833
place-49  ABC_AREA, adder map                     42,359   60,782   54,436  3.153  -12.668
place-50  ABC_AREA, adder map, -noabc (chosen)    44,648   62,507   56,287  2.857   -6.071
place-51  wrapped operators, Booth, Han-Carlson   53,722   78,779   63,147  3.302   -3.882
========  ======================================  =======  =======  ======  =====  ========

Placed cells include taps and the buffers of the electrical repair. The
stock script maps for speed with the adder map and Kogge-Stone carry
look-ahead. Booth is Yosys's radix-4 Booth pass. The wrapped operators are
the flow's own arithmetic choices, mapped by ABC9 into single-output cells,
so they keep no full adder. The netlist of the first floorplans, for
comparison, held 89,503 cells and 109,589 placed cells.

The chosen mapping is ABC's area script (which maps for delay) with the
adder map and without Yosys's quick ABC pass: 44,648 cells, the least wire
of all, and the best slack of the mappings that keep the full adders. The
wrapped operators were 2.2 ns better but carry 24,000 more placed cells
and 12% more nets. No mapping comes near the period at placement.

The full adder is the reason. At ss_100C_1v60 a SUM output takes 1.1 to
1.8 ns, against 0.3 to 0.4 ns for a two-input xor, and the adder map builds
each product as a chain of full adders rather than a tree. The worst path
of the chosen mapping (run ``place-50``) is the FFT butterfly's operand
selection by ``swap`` (6.3 ns of buffers and multiplexers from the
register) and five full adders in series before the final adder:

.. code-block:: text

   0.98   0.98 ^ u_engine.u_fft.swap[2]$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrbp_1)
   ...
   1.20   7.46 v _80309_/SUM (sky130_fd_sc_hd__fa_1)
   1.27   8.72 v _80253_/SUM (sky130_fd_sc_hd__fa_1)
   1.20   9.92 v _80234_/SUM (sky130_fd_sc_hd__fa_1)
   1.19  11.11 v _80215_/SUM (sky130_fd_sc_hd__fa_1)
   1.13  12.24 v _80196_/SUM (sky130_fd_sc_hd__fa_1)
   ...
         18.71   data arrival time
         12.64   data required time
         -6.07   slack (VIOLATED)

Registering each half product on its own (commit 961d851) moved the sum of
two products out of the first stage and gained 2.2 ns on this mapping. The
rest needs the operand selection moved ahead of the read registers and a
tree in place of the chain. Both are open.

Mapping of the first netlist
----------------------------

The first syntheses of the full ``acq`` decided the mapping script and
``FFT_WIDTH``. Each was run through the flow's synthesis stage with the
settings of ``flow/config.mk`` and, for the width trial, with
``VERILOG_TOP_PARAMS="FFT_WIDTH 12"`` or ``14``. They were taken on the RTL
of 24 December, before the interrupt and saturation-flag fixes, which move
the counts by a few cells. Slack is the worst ``core_clk`` setup slack at
ss_100C_1v60 after ``repair_design`` with zero wire length and ideal clocks,
so it is an estimate.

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
