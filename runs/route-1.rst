First pass to GDS
=================

``route-1`` is ``groute-12`` (the spectrum copy on bank port 0, equal
channel heights) routed in detail by ``flow/route.tcl``, filled and
streamed by ``flow/finish.tcl``, and judged by ``signoff run``. The global
route still overflowed by 11,152, so this is a first pass to the end of
the flow, run to list every miss. Antenna repair was left out
(``runs/congestion-3.rst``).

The detailed router ran iterations 0 to 4 at twelve threads in 108
minutes::

   iteration 0   139,635 violations
   iteration 1   114,192
   iteration 2   106,698
   iteration 3    58,638
   iteration 4    39,527
   check_antennas: 858 net violations, 1,005 pin violations

Sign-off was run in three parts: ``--only`` the logic, layout and timing
checks, ``--only drc,lvs``, and the function checks in CI. The netlist that
the flow wrote named the crossing buffers' load nets like the buffers
(``crossing_N_far``), which no Verilog reader accepts, so every netlist
check stopped on it, and the buffers' supply pins were on no net. Both are
fixed in the flow from commit "Crossing load nets renamed". The netlist
checks, IR drop and LVS were run again on the same database with the nets
renamed and the supplies connected by a script outside the flow, which did
what the fixed flow does. LVS gave the same result before and after.
``goals`` and ``record`` were not judged, since no part of the run had
both the bench and the layout, and no whole run has been recorded.

==============  ============================================================
Check           Result on ``route-1``
==============  ============================================================
size            pass
placement       pass
macros          pass
corners, sdc,   pass
constrained,
exceptions
structure       pass, with ``apb_paddr[1:0]`` listed as unread (byte offset)
crossings       pass
equiv           pass
rtl             pass
gatesim         pass on the synthesized and the final netlist (24 items)
power           pass, 97.5 mW (an estimate: the SRAMs' power is their
                Liberty's and the specification's 6 mW each)
ir              0.27% on VDD and VSS (4.89 mV at bank1) against 2%, once
                the crossing buffers' supplies were connected
grid            pass once the crossing buffers' supplies were connected
routing         fail: 6,771 shorts, 10,609 met1 and 3,377 met2 short
                markers, 6,780 met1 spacing, no open net
antenna         fail: 858 nets (ratio up to 722 against 400)
parasitics      fail: 332 nets with no or partial parasitics
slack           fail: setup -13.30 ns at ss (401 of 9,161 endpoints, rotation
                of the spectral multiplier), -1.11 ns at tt; hold -1.39 ns at
                ss, -0.53 ns at ff (about 440 endpoints, scan data pins)
clocks          fail: port-register skew 1.58 ns at ss, 0.94 at tt, 0.56 at ff
                (limit 0.5)
electrical      fail: 1,047 pins over the slew limit at ss, the worst a
                passage buffer's input at 8.46 ns
drc             fail: 14,628 markers, 8,270 of them m1.2 and 3,512 m2.2
lvs             fail: 783 shorts, and wires on the SRAMs' inner met1
==============  ============================================================

The own checks ran on the renamed netlist: the scan shift through all
eight chains passes (0 bits differ, 159 s), and the four-state reset
simulation passes (128 samples known). ``scripts/clock_skew.tcl`` reads the
core-domain skew on the extracted layout as 2.659 ns at ss, 1.635 ns at tt
and 1.144 ns at ff, in both modes, against 0.6 ns.

Every failure of the layout follows from the overflow of the global route.
The router left guides over the middle-row SRAMs, whose met1 to met4 are
blocked, and the detailed router shorted or stopped there. The detoured
wires then load single-strength gates and the passage buffers, which makes
the slew, setup and hold misses, and the clock nets that detour make the
skew. The rotation of the spectral multiplier, split across the middle
row, carries the worst setup paths. The next work is the crossing count
and that split, not the routing settings.
