Pad nets in the chip flow's extraction
======================================

The chip flow's routed extraction put 1.620 pF on every one of the 47 signal
pad nets, while sign-off's extraction of the same layout has no parasitics
on them at all, so that only the pad cell's pin capacitance loads them (0.244
pF on ``clk_a`` at the slow corner). Flat timing hit this first, and has read
sign-off's extraction since. We found the source of the 1.6 pF, changed the
flow's timing session, and compared the flow with sign-off on one layout in
every mode, corner and group of paths.

Cause
-----

Each pad net joins the port, the pad cell's ``pad`` pin and the pin of the
``bondpad_70x70`` below it. The net has no wires, since the two pins abut. In
the flow's SPEF almost all of the capacitance sits on the pad cell's pin::

    *D_NET *7512 1.61992
    *I *27133:pad B *D sg13g2_IOPadIn
    *I *27587:pad I *D bondpad_70x70
    4 *27133:pad 1.51897

The bond pad's pin is a 70 x 70 um plate on each of Metal2 to TopMetal2, and
the extraction counts these six plates one by one, although they form one
conductor. We read the routed DEF again with trial copies of the bond pad
view, in a session of our own:

==============================================   =====================
bond pad pin                                     pad net total (pF)
==============================================   =====================
Metal2 to TopMetal2 (the kit's view)             1.620
Metal2 alone                                     0.418
TopMetal2 alone                                  0.023
bond pad taken off the net                       0.023
==============================================   =====================

The plates are only counted when the pads' Liberty has been read. A session
that reads the database without Liberty gives 0.023 pF on every pad net.

The stages that repair timing (tree, global route, shift hold, route) are
not affected. Their placement and global-route estimates give the pad nets
no wire at all, so they read 0.244 pF on ``clk_a`` as sign-off does. The
flow's own timing report was not affected either, but for another reason.
It wrote the SPEF and never read it back, so it timed every net on pin loads
alone.

Fix
---

The timing session (``timing.tcl``, commit ``e72088f``) takes the bond pads
off the signal pad nets before the extraction and then reads its own SPEF.
The session saves no database, so the layout is untouched. The board's
driver and load in the constraints stand for everything outside the pad
cell. The pad nets now carry 0.023 pF of pin metal (the port's and the pad
cell's). No margin, limit or constraint was changed.

Timing on one layout
--------------------

The layout is the reference chip of commit ``18f08c1``. The chip flow
rebuilt in ``build/h_padrc`` with the fix (``make chip-final chip-timing``)
gave a ``6_final.def`` identical to the reference's, with the same
``4_1_cts``, ``5_1_grt``, ``5_1_hold`` and ``5_2_route`` DEFs. Sign-off slack
on it (``--only slack -D chip=build/h_padrc``) passed 72 of 72 items::

    PASS  slack        72 of 72 items passed, 159 s
    figures: period_ns=8.333 setup_slack_ns=0.60408 hold_slack_ns=0.096797

In the table, "before" is the flow's old SPEF read into the timer (as flat
timing read it), "after" is the fixed session, and "sign-off" is that run.
Each figure is the worst slack in ns over the endpoints whose worst path
starts at an input port (pad inputs), ends at an output port (pad outputs),
or neither (core to core), in a timing session for each mode and corner.

======   ======   ============   ============   ===========   ==============   ===========   ==========   =============
mode     corner   paths          setup before   setup after   setup sign-off   hold before   hold after   hold sign-off
======   ======   ============   ============   ===========   ==============   ===========   ==========   =============
func_a   slow     pad inputs     -1.400         1.628         1.579            0.925         1.093        1.139
func_a   slow     pad outputs    5.281          4.241         4.427            0.228         1.444        1.613
func_a   slow     core to core   0.645          0.645         0.604            0.292         0.292        0.340
func_a   fast     pad inputs     4.306          5.541         5.629            0.327         0.396        0.330
func_a   fast     pad outputs    5.072          4.645         4.755            1.622         2.125        2.216
func_a   fast     core to core   2.672          3.154         3.253            0.084         0.084        0.101
func_b   slow     pad inputs     -1.400         1.628         1.579            0.925         1.093        1.139
func_b   slow     pad outputs    11.226         10.190        10.372           2.394         3.605        3.761
func_b   slow     core to core   3.000          3.468         3.526            0.292         0.292        0.340
func_b   fast     pad inputs     4.306          5.541         5.629            0.327         0.396        0.330
func_b   fast     pad outputs    11.050         10.624        10.727           3.274         2.530        2.525
func_b   fast     core to core   4.140          3.705         3.776            0.084         0.084        0.101
shift    slow     pad inputs     1.719          0.839         0.972            2.549         2.746        2.672
shift    slow     pad outputs    14.765         16.801        16.601           9.053         7.235        7.429
shift    slow     core to core   14.083         15.252        15.178           0.292         0.292        0.340
shift    fast     pad inputs     3.041          2.677         2.857            3.894         3.970        3.939
shift    fast     pad outputs    22.806         23.644        23.720           3.611         2.865        2.861
shift    fast     core to core   16.840         17.321        17.406           0.084         0.084        0.097
======   ======   ============   ============   ===========   ==============   ===========   ==========   =============

After the fix the flow is within 0.20 ns of sign-off in every row (shift
output setup at the slow corner). The old extraction did not err in one
direction only. It read mode A pad inputs 3.0 ns low at the slow corner and
transmit hold 1.4 ns low, but shift pad-input setup 0.75 ns high. The flow
still reads the slow core paths 0.04 ns high and fast pad-input hold 0.07 ns
high. We did not separate the causes of what is left. One known difference
is that sign-off scales its extracted capacitance by 1.12 at the slow corner
and 0.88 at the fast one, and the flow's extraction is nominal at both.

The flow's own report (``timing_<corner>.rpt``, mode A) changed as follows:

======   ============   ===========   ===========   ==========
corner   setup before   setup after   hold before   hold after
======   ============   ===========   ===========   ==========
slow     1.66           0.64          0.18          0.29
fast     3.16           3.15          0.04          0.08
======   ============   ===========   ===========   ==========

Hold and repair cells
---------------------

The layout does not change, so the counts do not either: 1,258 hold cells,
1,468 ``rebuffer``, 1,154 ``load_slew``, 1,276 clock buffers, 4 ``wire`` and
452 partition diodes. On the worst hold path of each endpoint, 128 hold cells
lie on paths from input ports in the functional modes (152 in shift) and 24
on paths to the transmit outputs. The pad-input cells were placed on
estimates that read the pad nets as sign-off does, and sign-off's pad-input
hold at the fast corner is 0.330 ns, so we see no reason to remove them. On
that path (``spi_mosi`` into ``u_spi.shift_q[0]``) three hold cells add
0.62 ns.

Most of the transmit cells come from ``transmit_hold_margin``, which adds
0.35 ns of hold uncertainty on ``tx_clk`` in the tree and global-route
repairs. That margin was set (commit ``56af0f6``) from flat timing on the
flow's old SPEF, which read transmit hold short of the receiver's 1.0 ns.
Sign-off reads transmit hold at 1.613 ns (slow) and 2.216 ns (fast) in mode
A, and the last flat run on sign-off's extraction (``build/flat``, mode A
fast) at 2.09 ns. We built a trial chip without the margin:

==========================   ==============   ==============
figure                       with margin      without
==========================   ==============   ==============
hold cells                   1,258            1,211
hold cells to the outputs    24               8
``rebuffer`` cells           1,468            1,415
router markers               0                0
sign-off slack items         72 of 72         72 of 72
sign-off setup WNS (ns)      0.604            0.645
sign-off hold WNS (ns)       0.097            0.017
transmit hold, mode A slow   1.613            1.176
transmit hold, mode A fast   2.216            2.019
==========================   ==============   ==============

The trial's hold WNS lies on an unrelated path, the clock select crossing
into ``u_spi.u_sync_status_b`` in shift at the fast corner, which the moved
cells disturbed. We kept the margin for now. Dropping it changes the layout,
which then needs a whole sign-off run of its own, and it cuts the chip's
hold WNS from 0.097 to 0.017 ns.

Not checked
-----------

* The bond pad's real capacitance is counted by neither the flow nor
  sign-off. It lies on the board side of the pad cell, next to the 10 pF
  load and the driver of the constraints, and was not estimated further.
* Flat timing was not run again. It does not read the flow's extraction.
* No whole sign-off was run on ``build/h_padrc``. Only slack was run, on a
  layout whose DEF equals the reference's.
* The trial without the transmit margin had only sign-off slack, the
  router's markers and the transmit hold cells checked.
