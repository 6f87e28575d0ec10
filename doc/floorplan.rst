Floorplan and power grid
========================

``acq`` is a 3:2 rectangle with its ten SRAMs in three rows along the
east-west axis. The data of one hypothesis flow from the south row
(spectrum and replicas) and the capture SRAM through the lower channel into
the FFT banks of the middle row, through the banks and the upper channel
into the grids of the north row, and from the grids to the report port on
the north edge. Standard cells fill the two channels between the rows and
the room east of the north row. The floorplan is built by
``flow/floorplan.tcl``, the power grid by ``flow/pdn.tcl`` and the
placement by ``flow/place.tcl``, and ``scripts/check_floorplan.tcl`` holds
the placed database to the rules on this page.

Outline
-------

Utilization is the standard-cell area after scan replacement, taps
included and fill and decap excluded, over the placeable area. The
placeable area is the core less the keep-out and less every SRAM grown by
its 20 um halo, where the halo lies inside the core. The target is 46%.

The outline is derived from the synthesized netlist. The flops are
replaced by their scan variants first, and the area of the cells is then
summed. The die is a whole number of 2.72 um rows high and 1.5 times as
wide, and the core is the die less 10 um on every side, moved inward to the
site grid. For each die height the placeable area follows from the SRAM
rows below, and the taps are taken as 1.64% of it (one
``tapvpwrvgnd_1`` of 1.25 um2 every 28 um of row at the checkerboard
distance of 14 um). The height whose utilization is nearest 46% is used.

=============================  ======================  ===================
Quantity                       Value                   Derivation
=============================  ======================  ===================
cells after scan replacement   505,363 um2             netlist
taps                           18,665 um2              1.64% of placeable
placeable area                 1,138,132 um2           at the die below
utilization                    46.04%                  (cells + taps) /
                                                       placeable
die                            2,533.68 x 1,689.12 um  621 rows high, 3:2
core                           (10.12, 10.88) to       die less 10 um,
                               (2,523.56, 1,678.24)    on the site grid
=============================  ======================  ===================

The middle row needs a core at least 2,445.76 um wide (two 512x32 SRAMs of
683.10 um, two 256x32 SRAMs of 479.78 um and three gaps of 40 um), which
46% gives from about 435,000 um2 of cells. Below that the SRAM rows must
be redesigned, for example with the banks turned by 90 degrees, while the
outline stays what 46% gives. ``flow/floorplan.tcl`` stops with an error
in that case.

SRAM rows
---------

Every SRAM keeps a halo of 20 um, covered by no row. The gaps between the
SRAMs of a row are 40 um, so the halos on both sides meet and a gap holds
no row, which would be too narrow for a tap. The gaps carry wires only.

===========  ====================================  ===========  ====================
Row          SRAMs, west to east                   Orientation  Position
===========  ====================================  ===========  ====================
north        grid0, grid1, grid2                   R0           west end on the
                                                                core's west edge,
                                                                top at the core's
                                                                top edge
middle       capture, bank0, bank1, grid3          R0, grid3    capture on the
                                                   MX           core's west edge,
                                                                tops aligned
south        spectrum, replica A, replica B        MX           spectrum at
                                                                x = 290 um, bottom
                                                                at the core's
                                                                bottom edge
===========  ====================================  ===========  ====================

Port 0 of every SRAM faces a channel. In R0 its pins lie on the bottom edge,
so the north row reads and writes the grids from the upper channel, and the
middle row's capture and banks are written and read on port 0 from the
lower channel. The banks' port 1 pins (the butterfly reads) lie on their
top edge and face the upper channel. grid3 is mirrored so that its port 0
faces the upper channel, where the combiner and the tracker work, and the
south row is mirrored so that the spectrum and replica ports face the
lower channel, where the spectral multiplier works. The capture SRAM's
clock, chip select and address pins on its west edge are reached through
the 10 um margin of the die, as are the unused port 1 pins of the outer
rows.

Each SRAM's top edge lies 0.8 um above a multiple of the global router's
6.9 um tiles, because other offsets left the SRAM's pins in overflowing
tiles. The north row therefore stands 0.74 um below the core's top edge and
the south row 1.18 um above its bottom edge, both inside their halos.

========  =========  ==========================  =========================
SRAM      Orient.    Lower left (um)             Upper right (um)
========  =========  ==========================  =========================
grid0     R0         (10.12, 1,260.96)           (693.22, 1,677.50)
grid1     R0         (733.22, 1,260.96)          (1,416.32, 1,677.50)
grid2     R0         (1,456.32, 1,260.96)        (2,139.42, 1,677.50)
capture   R0         (10.12, 653.76)             (693.22, 1,070.30)
bank0     R0         (733.22, 672.80)            (1,213.00, 1,070.30)
bank1     R0         (1,253.00, 672.80)          (1,732.78, 1,070.30)
grid3     MX         (1,772.78, 653.76)          (2,455.88, 1,070.30)
spectrum  MX         (290.00, 12.06)             (973.10, 428.60)
replica A MX         (1,013.10, 12.06)           (1,696.20, 428.60)
replica B MX         (1,736.20, 12.06)           (2,419.30, 428.60)
========  =========  ==========================  =========================

Channels
--------

The lower channel holds the sample input registers, the capture write, the
NCO, the spectral multiplier with the fused first inverse stage, the
spectrum copy and the write side of the FFT. The upper channel holds the
read side and datapath of the FFT, the twiddle table, the combiner and the
tracker, which also has the room east of the north row. The spectral
multiplier has twelve of the design's multipliers and the FFT datapath
four, so the lower channel gets 55% of the row height of both channels.
The middle row stands where that share puts it, rounded to the tile rule
above. The FFT write-back and the banks' port 1 address bits 7:1, whose
pins lie on the banks' east and bottom edges, cross the middle row in the
gaps beside the banks.

===================  ========================  ==========
Channel              Rows, south to north (um)  Height
===================  ========================  ==========
lower                448.60 to 633.76          185.16 um
upper                1,090.30 to 1,240.96      150.66 um
east of north row    2,159.42 to 2,523.56 wide  416.54 um
===================  ========================  ==========

The middle row ends 67.68 um short of the core's east edge, so 47.68 um of
rows east of grid3's halo join the two channels at the APB end.
``cut_rows`` removes every row under a halo and every row narrower than
14 um.

Keep-out
--------

The keep-out is the square of 250 by 250 um at the die's south-west corner.
It has a hard placement blockage, routing obstructions on met1 to met4 and
no rows, so neither cells, met1 rails nor met4 straps enter it. Only the
met5 supply straps cross it.

The strip between the keep-out and the spectrum SRAM's halo (x from 250 to
270 um, below the keep-out's top) has a hard placement blockage and no rows
either. With the halo beside it, it leaves a 40 um channel free of cells
from the south edge to the lower channel, where the sample input registers
sit. That is the route of the sample bus in the ECO revision, which moves
the sample pins to the south edge east of the keep-out.

Pins
----

Pins lie on met3 on the west and east edges and on met2 on the north edge,
spread evenly over the span of their group in the order listed. The south
edge carries no pin.

=====  =============================================  ===========================
Edge   Pins, in order                                 Span (um)
=====  =============================================  ===========================
west   ``core_clk``, ``core_rst_n``, ``sample_valid``,  y 448.60 to 633.76, the
       ``sample_data[0:23]``                            lower channel
north  ``irq``, ``report_valid``, ``report_ready``,     x 2,159.42 to 2,523.56,
       ``report_data[0:47]``                            east of the north row
east   ``scan_en``, ``scan_mode``, ``scan_in[0:7]``,    y 448.60 to 633.76, the
       ``scan_out[0:7]``                                lower channel
east   ``apb_pclk``, ``apb_presetn``, ``apb_psel``,     y 1,090.30 to 1,678.24,
       ``apb_penable``, ``apb_pwrite``,                 upper channel and the
       ``apb_pready``, ``apb_pslverr``,                 room east of the north
       ``apb_paddr[0:15]``, ``apb_pwdata[0:31]``,       row
       ``apb_prdata[0:31]``
=====  =============================================  ===========================

Power grid
----------

The supply nets are ``VDD`` and ``VSS``, as the platform names them.

=====  =================  =======  =========  ===========================
Layer  Direction          Width    Pitch      Role
=====  =================  =======  =========  ===========================
met1   east-west          0.48 um  2.72 um    rails along the rows
met4   north-south        1.6 um   27.14 um   straps over the rows,
                                              cut at the SRAMs
met5   east-west          1.6 um   27.2 um    straps at the chip grid's
                                              pitch, die edge to die edge,
                                              the block's supply pins
=====  =================  =======  =========  ===========================

The met5 straps run over the SRAMs and the keep-out and end on the die's
west and east edges, where the chip grid continues. Each SRAM's supply
pins ``vccd1`` and ``vssd1`` are met4 rings, joined to every met5 strap
that crosses their west and east sides. ``check_power_grid`` finds every
shape of both nets connected.

Static drop
~~~~~~~~~~~

The straps are fed only at their west and east ends. A strap of length
L fed at both ends and loaded evenly drops I R / 8 at its middle, with
R = 0.0285 ohm/sq x L / W the resistance of met5.

==========================================  ===============
Quantity                                    Value
==========================================  ===============
straps of one net                           62
strap resistance, 2,533.68 um / 1.6 um      45.1 ohm
SRAMs, 10 x 6 mW                            60 mW
standard cells                              see below
==========================================  ===============

With the standard cells taken at 60 mW as well, each rail carries
67 mA, or 1.07 mA a strap, and the met5 drop at the middle of a strap is
6.0 mV. The met4 straps and met1 rails add less than 1 mV, because every
rail is fed by a met4 strap every 27 um. The total is within 0.4% of 1.8 V,
against the specification's 2%. The figure is an estimate, and the
sign-off drop is taken at the power of the sustained workload.
