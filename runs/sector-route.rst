sector-route
============

Global routing used Metal2 to Metal5 with 0.65 of Metal2, 0.5 of Metal3 and 0.15 of Metal4 and
Metal5 held back. One gcell edge exceeded its adjusted capacity by one track with free tracks
left, and the incremental route after repair reported no congestion. Antenna repair found nothing,
and a diode sits beside the first cell of each of the 55 input ports. Detailed routing reached 0
violations in its third iteration (198, 5, 2, 0). Fill uses plain fill cells only.

Timing with extracted parasitics, one corner a session, flow constraints (scan pins free):

===================================  =============  =============
Figure                               Slow           Fast
===================================  =============  =============
Setup WNS (all three are scan_out)   -1.686 ns      -1.348 ns
Setup WNS without scan_out           0.79 ns        2.04 ns
Recovery, core_rst_n                 0.94 ns        2.15 ns
Hold WNS                             0.251 ns       0.094 ns
Clock insertion                      1.439-1.557    0.613-0.662
Clock skew, registers and SRAMs      0.118 ns       0.049 ns
Slew, capacitance, fanout misses     0              0
===================================  =============  =============

======================  ==============  ==============
Figure                  Placement       Routed
======================  ==============  ==============
Standard cells          29,230          30,179
Standard cell area      452,372 um2     467,012 um2
Utilization             49.8%           50.9%
Router violations       not routed      0
======================  ==============  ==============

The routed netlist proves equal to the RTL with ``scan_en`` held at 0 and the scan outputs left
out. The Liberty views and SPEF use the flow's nominal extraction rules at every corner, while
sign-off extracts with maximum RC at the slow corner and minimum RC at the fast one.
