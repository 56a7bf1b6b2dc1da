hold_1: hold buffers fixed at their cause
=========================================

signoff_3 passed with 6,760 hold buffers in the layout, 6.4% of its cells.
We sorted them by the kind of path that they delay, with
``scripts/hold_buffers.tcl`` (``make hold_buffers``), which follows each
string of hold buffers to the pins it drives and back to its driver.

=================  ===========  =============================================
kind               signoff_3    what sets the delay the path needs
=================  ===========  =============================================
scan input         4,704        skew between the clock leaves of two
                                neighbours on a chain
input port         1,492        the 0 ps outside budget against 5% OCV on the
                                whole insertion delay
SRAM input         0            (the SRAM clocks lead their drivers by 20 ps)
clk_cfg register   87           core-to-cfg paths, whose hold uncertainty
                                holds the 20 ps pin-skew tolerance
other              477          flop-to-flop paths across leaves
=================  ===========  =============================================

Scan inputs
-----------

The chains were cut at global placement, before the tree. The tree then put
many neighbours on different leaves, and where the capturing flop's leaf
came later than the launching one's by more than the link's own delay, the
link needed one or more buffers. The worst hold path of signoff_2 was such a
link, from ``u_mbist.phase[1]`` to a scan input in engine 3.

The clock tree stage now takes the chains apart once the tree stands. It
removes the lockup latches and the 38 repeaters that served only the old
links, orders the 23,260 scan flops by clock leaf (1,798 leaves, taken in
serpentine order of their centres over 21.6 um bands) and by location within
a leaf, with the clk_cfg flops last, and cuts that order into 8 chains of
2,907 or 2,908. The one change of clock is in chain 7, behind one lockup
latch. The chain links grew from 73,257 um to 95,508 um in all. The chain
file of the final layout is ``prs_scan_chains_cts.json``, which the scan
simulation and the floorplan and scan target check read.

Repair settings
---------------

The router's hold repair also pads ends that already meet their margin. With
the new chains, the tree stage's repair found 634 ends missing and inserted
1,760 buffers, and global route found 14 ends missing and inserted 1,607.
Every hold repair now pads only the ends that miss (the option stands in the
tool layer, tools/pnr_hooks.tcl). Global route then inserted 164 buffers,
and 39 in the final layout. The tree stage's count hardly moved (1,615), since
most of its ends did miss.

Placement repair also left 706 inverters and buffers driving nothing, 515 of
which reached the signoff_3 netlist, and the tree left three leaf buffers
without sinks. They served no function and now go after every repair.

The layout's setup at SS fell from +45.8 to +30.2 ps on our extraction (the
transition loop of engine 2), because the repairs took other paths. The ECO
now aims setup 50 ps into the clear, which it reached by resizing 30 cells.

What remains
------------

=================  ===========  ===========
kind               signoff_3    now
=================  ===========  ===========
scan input         4,704        57
input port         1,492        1,282
SRAM input         0            0
clk_cfg register   87           66
other              477          23
all                6,760        1,428
=================  ===========  ===========

The input ports keep about two buffers each. Their budget counts from the
mean clock arrival at the registers, with 0 ps outside. For ``in_data[100]``
at FF the reference register's clock, early by 5%, arrives at 209.6 ps and
the capturing flop's, late by 5%, at 235.6 ps. Their nominal arrivals differ
by about 4 ps, so the gap is almost all OCV on the insertion delay. With 8 ps
of uncertainty and 7.8 ps of hold time, the path needs 42 ps, and the port
buffer gives 20. Clocking the input registers some 20 ps ahead of the mean
would save most of these buffers, at the cost of port skew, whose limit is
30 ps. We did not try it.

The clk_cfg registers keep theirs because paths from clk_core to clk_cfg
carry the chip's 20 ps pin-skew tolerance in their 28 ps hold uncertainty.

Before and after
----------------

The layout was then built from an empty folder (release_1_0), and sign-off
judged it first in a run that renewed runs/signoff.csv (``signoff run
--only bench,size,placement,power,slack,constrained,exceptions,routing
--record``) and then in the release run. Slack is sign-off's, in ps.

=============================  ==============  ==============
figure                         signoff_3       release_1_0
=============================  ==============  ==============
hold buffers                   6,760           1,428
placed cells                   105,786         99,660
cell area                      17,655.7 um2    17,205.8 um2
virus power (sign-off)         53.32 mW        53.06 mW
standard cells, virus          26.7 mW         26.4 mW
standard cells, workload       21.2 mW         21.0 mW
ratio (at least 1.2)           1.259           1.258
setup, func and mbist, SS      +52.8           +56.0
setup, func and mbist, TT      +132.7          +141.9
setup, func and mbist, FF      +153.6          +161.6
setup, shift, SS               +689.6          +679.7
setup, shift, TT               +837.1          +831.6
setup, shift, FF               +917.1          +914.4
hold, every mode, SS           +27.3           +28.1
hold, every mode, TT           +16.3           +16.8
hold, every mode, FF           +6.5            +6.6
=============================  ==============  ==============

Setup at SS and hold at FF kept their signoff_3 margins. Shift setup lost
up to 10 ps on its worst path, the TAP's start request into the BIST start
synchronizer (``u_tap.mbist_start`` to ``u_mbist.u_start_sync.sync_stage1``),
a crossing from tck held by a maximum delay. It moved with the placement of
the TAP at the east edge and keeps 680 ps.
