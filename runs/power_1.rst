power_1: power and area recovery on a new layout
=================================================

Release 1.2 lays the block out again from the RTL with the NO_MATCHES
counter folded in, and recovers power and area. This record gives the
baseline, its breakdown, the plan, each change measured on its own, the
combination that went into the flow, and what failed on the way.

Release 1.1 still builds from its tag. A clone at ``v1.1`` with an empty
build folder ran ``make eco_counter THREADS=4`` (the 1.0 flow, the patched
copy, its synthesis, the patch and stage 12_eco_counter). The DEF of that
stage has the sha256 of release_1_1 (99dc1063...).

Baseline
--------

The baseline is the folded RTL through the 1.0 flow from an empty build
folder, at commit e695b5f. That commit mends one crash the folded netlist
exposed: placement's buffer removal took the output buffer of scan chain 0
away, and the clock tree stage stopped where it cuts the old chain ends. The
stage then gave such a port a new buffer (a later commit finds the port's
buffer from the port instead, see below). Nothing else in the flow changed.
The netlist is the same for 2 and 4 threads, and so is the routed DEF.

Sign-off ran ``--only size,placement,power,slack,clocks`` on it. Size,
placement, power and slack ended; the build folder, with the clocks check's
result and the report's setup figure, was lost before they were read:

=============================  ==============  ==============
figure                         release_1_1     baseline
=============================  ==============  ==============
power, virus window, SS        53.09 mW        53.06 mW
standard cells, virus          26.41 mW        26.43 mW
standard cells, workload       21.04 mW        21.07 mW (own check)
setup, func and mbist, SS      +55.1 ps        not kept
hold, FF                       +6.6 ps         -2.1 ps, 6 ends
placed cells                   99,987          99,522
cell area                      17,242.7 um2    17,210.3 um2
SLVT share                     13.5%           15.3% (15,192)
hold buffers                   1,429           1,621
clock skew, SS, own extraction 27.3 ps         33.6 ps
=============================  ==============  ==============

The baseline misses hold at FF by 2.1 ps on six paths from clk_core to
clk_cfg (``u_csr.ack_rdata[0]`` into ``u_cfg_axi.cfg_rdata[0]`` the worst).
The layout's own extraction reads them at +8.5 ps: sign-off's puts the
clk_cfg tree 9.8 ps later at FF, and the 28 ps of inter-clock uncertainty
leave little room. In 1.0 and 1.1 the same paths kept more slack by chance.

Breakdown
---------

``scripts/power_breakdown.py`` gives power by kind of cell from the
gate-level activity of the final netlist (the simulations that the power
ratio check runs) at SS with the layout's parasitics. A register's power is
split into what its clock pin draws, found by holding every other pin still,
and the rest. Leakage is split by threshold voltage. Figures in mW.

================================  ==========  ==========  ==========  =========  =========
kind                              virus       workload    leakage     SLVT leak  area um2
================================  ==========  ==========  ==========  =========  =========
clock tree (2,018 buffers)        3.42        3.38        0.09        0          341
clock gates (393)                 0.34        0.32        0.07        0.06       119
register clock pins (23,361)      3.85        3.77        0.14        0.05       8,542
register data side                2.74        2.09        0           0          (above)
combinational (61,584)            7.79        5.68        1.02        0.89       7,130
repair buffers (8,540)            7.22        5.04        0.36        0.34       707
hold buffers (1,621)              0.55        0.37        0           0          134
port buffers (1,212)              0.57        0.43        0           0          122
scan enable buffers (793)         0.01        0.01        0.01        0          117
standard cells                    26.48       21.07       1.69        1.34       17,210
================================  ==========  ==========  ==========  =========  =========

In the virus window, switching is 13.7 mW, internal 11.1 mW and leakage
1.7 mW. The clock network (tree, gates and register clock pins) draws
7.6 mW, 29% of the standard cells. The repair buffers draw 7.2 mW, most of
it the switching of the long nets that they drive: the loop registers'
fanout (``loop_key``, ``current``, ``loop_state``) and the extract write
registers, which would switch the same wires without them. SLVT cells are
15% of the cells and leak 1.34 of the 1.69 mW.

Clock power by unit (tree, gates and register clock pins) and the share of
register clock cycles that the gates take away, in the workload window:

=====================  ==========  =========  ==============
unit                   clock mW    registers  gated off
=====================  ==========  =========  ==============
u_in_stage             1.35        1,321      19%
u_engine[N].u_loop     0.44-0.58   2,290      84%
u_engine[N].u_extract  0.29-0.51   1,197      79%
u_out_fifo             0.47        600        46%
u_order_tracker        0.26        2,374      96%
u_csr                  0.26        765        76%
u_engine[N].u_head     0.06-0.15   460        93%
u_rule_store           0.12        2,240      100%
u_mbist                0.11        46         0%
u_cfg_axi              0.10        160        50% (clk_cfg, half rate)
=====================  ==========  =========  ==============

The virus window gives the same shares within 2 points. The input stage
takes a beat in almost every cycle of both windows, and the output FIFO a
vector every other cycle, so their registers are clocked when they load.
Every other unit is gated off for three quarters or more of its cycles. The
breakdown shows no unit whose registers are clocked while their data holds,
beyond the 46 registers of the BIST controller (0.1 mW), so no RTL change
was made for clock power.

The plan
--------

Written from the release 1.1 breakdown (virus window) before any change:

==========================================  ===============  ============  ==========
change                                      virus mW         cells         um2
==========================================  ===============  ============  ==========
threshold voltage recovery on the routed    -0.8 (leakage)   0             0
block, SLVT down to 5%
input-port hold at its cause                -0.4             -1,100        -100
less repair: slack beyond the margin to     -0.5             -1,000        -150
area and power, cells sized down
clock gating in RTL                         only where the breakdown shows registers clocked while idle
==========================================  ===============  ============  ==========

Each change measured alone
--------------------------

Each change ran alone from the baseline to the routed stage 11_eco (the
last two to 12_recover). Figures are the layout's own extraction. Power is
the timer's, with the baseline's gate-level activity read onto each
netlist; it reads 2% over the sign-off's for the same layout, so only the
differences count.

========================================  =====  ====  ======  ======  =====  =====  ======  ========
change                                    setup  hold  cells   um2     SLVT   hold   virus   workload
                                                               cells   %      bufs   mW      mW
========================================  =====  ====  ======  ======  =====  =====  ======  ========
baseline                                  +61.8  +8.1  99,522  17,210  15.3   1,621  26.97   21.38
(x2) no Vt swap in repair (placement:     placement WNS +15.6 against +81.1, stopped there
+15.6 ps against +81.1)
(x1) input registers clocked 10 ps        +64.8  +8.1  99,419  17,161  15.0   1,392  26.69   21.19
ahead of the mean
(x3) repair gives spare slack to area     +51.4  +7.4  97,904  17,024  14.8   1,469  26.38   20.79
and power
(x4) power recovery on the global         +49.8  +6.2  99,466  17,191  10.7   1,563  26.27   20.80
routes
(x5) x1, delay cells as the head input's  +58.9  +8.0  98,768  17,132  16.1   580    26.33   20.94
port buffers, hold margin 8
(x5) and threshold recovery, stage        +50.0  +8.0  98,768  17,132  4.3    580    24.93   19.72
12_recover
========================================  =====  ====  ======  ======  =====  =====  ======  ========

Then in combination, all with threshold recovery:

========================================  =====  ======  ======  =====  =====  ======  ========  =======
run                                       setup  cells   um2     SLVT   hold   virus   workload  skew
                                                                 %      bufs   mW      mW        ps
========================================  =====  ======  ======  =====  =====  ======  ========  =======
(c1) x3, x5 with 14 ps of lead            +50.0  97,960  17,009  4.4    570    24.81   19.41     64.9
(c2) c1, clock slew aim 85 ps             +50.1  98,411  17,091  4.9    532    25.15   19.86     43.1
(c3) x3 and delay-cell port buffers,      +50.0  97,530  16,992  5.6    519    24.82   19.52     54.3
no lead
(c4) c3, tree skew bound 20 ps            +50.0  98,054  17,059  5.4    592    25.05   19.72     26.8
(c5) c3 and recovery on global routes     +50.0  97,528  16,991  5.9    516    24.88   19.57     56.8
========================================  =====  ======  ======  =====  =====  ======  ========  =======

Skew is the spread of clk_core arrivals at SS on the routed stage.

Layouts built for the release
-----------------------------

The release layout takes x3, x5 without the lead, threshold recovery with
the single SLVT swaps, and the skew bound of 20 ps from c4. It adds 40 ps of
hold uncertainty between clk_core and clk_cfg in the flow's constraints
alone, for the six baseline paths that sign-off read 10 ps tighter than our
extraction. Each row ran from the same placement.

========================================  =====  ======  ======  =====  =====  ======  ========  =======
run                                       setup  cells   um2     SLVT   hold   virus   workload  skew
                                                                 %      bufs   mW      mW        ps
========================================  =====  ======  ======  =====  =====  ======  ========  =======
(f1) c4, hold uncertainty on the          +50.0  98,318  17,075  4.0    664    not     not       38.1
crossing, single SLVT swaps                                                    run     run
(c6) f1, stray sinks to a nearer leaf     +50.0  98,442  17,076  3.3    not    not     not       34.7
                                                                        read   run     run
(c7) c6, tree skew bound 30 ps;           +71.7  97,816  17,039  15.7   not    not     not       45.8
recovery kept nothing                                                   read   run     run
(f2) c6 with the scan port fix below,     +50.0  98,413  17,095  3.5    679    24.26   19.28     35.1
the release layout
========================================  =====  ======  ======  =====  =====  ======  ========  =======

Power in the f2 row comes from our own power check on the final netlist
(``make power_ratio``, the gate-level virus and workload runs at SS), not
from the timer's estimate above. Skew is the spread of clk_core arrivals at
the registers at SS on our extraction.

The first release run on f2 (run release_1_2) found trst_n without its port
buffer, and a partial run on the rebuilt layout found one pin over the slew
limit, both after recovery; the record run had read hold at FF at +4.6 ps.
Three layouts followed: f3 from f2's placement, f4 and f5 from f3's
detailed routes (stage 10 on). Hold is our extraction's, then sign-off's at
FF from ``signoff run --only slack,electrical,clocks``:

========================================  =====  ======  ======  =====  ==========  =======
run                                       setup  cells   um2     SLVT   hold at FF  skew
                                                                 %      ps          ps
========================================  =====  ======  ======  =====  ==========  =======
(f3) f2, inputs that repair left bare     +50.0  98,430  17,139  3.3    +8.1        not
buffered again (commit 83d4f75)                                         not read    read
(f4) f3, recovered cells back where       +50.0  98,544  17,148  3.3    +10.2       33.8
their output slew passes 288 ps, ECO                                    +7.8
hold margin 10 ps
(f5) f4 with an ECO hold margin of 9 ps,  +50.0  98,482  17,143  3.3    +9.1        33.8
the release 1.2.1 layout                                                +6.2
========================================  =====  ======  ======  =====  ==========  =======

On f3, ``signoff run --only electrical`` passed the port buffers and failed
slew on ``_123459_/Y`` at 323.6 ps against 320. Our extraction read five
pins over the limit after recovery (up to 336 ps) and none before it: the
swaps to a slower threshold voltage had slowed those drivers' edges. Nine
recovered cells now go back, and sign-off's worst slew on f5 is 286.8 ps.
The ECO's hold repair took 156 buffers on f5 (104 on f3 at 8 ps, 218 on f4
at 10 ps); f4's 62 more would have broken the aim of 98,500 placed cells.
On f5, recovery kept no LVT to RVT swap below 250 ps of slack (411 on f3),
since the LVT step ends at the setup margin and every later chunk went
back.

What failed on the way
----------------------

The four-state virus run of f1's final netlist stopped with ``in_ready or
out_valid is unknown`` from cycle 5684, and the scan simulation found one
chain broken. The netlists of synthesis and placement ran clean and the one
of the clock tree stage did not. Tracing the unknown back through the
registers led to ``u_csr.access_wdata[26]``, whose next value came from the
last register of scan chain 0. Placement repair had given the buffer named
``scan_out_buffer_0`` loads of the logic (the inverted
``u_cfg_axi.req_wdata[26]``) and driven the port through an inverter of its
own. The clock tree stage found the chain's port buffer by that name, cut
its input as the old chain end and hung the new chain on it. The stage now
takes the port's own driver where it is a buffer that drives the port
alone, and gives the port a new buffer otherwise. On f2 the virus and
workload runs and all eight chains pass. The baseline and the x and c runs
ran the same code, so their netlists may carry the same fault, but their
timing, power and area figures do not depend on it.

Threshold recovery from LVT to RVT kept 612 cells with 250 ps or more and
almost none below. A chunk of cells that each have 120 ps swaps whole paths
of 15 or more cells, which then lose up to 300 ps, and the revert rounds,
which see 2,000 ends a round, undid whole chunks. The 21,600 LVT cells
leak about 0.3 mW in all, so a finer selection would save well under
0.1 mW. It was tried after release 1.2.1 and saved more (below).

The tree's skew bound of 20 ps gave a routed spread of 26.8 ps in c4 and
38.1 ps in f1, whose trees differ only by the hold uncertainty's repair.
The latest registers in f1 hung on leaf buffers 40 to 70 um away, on wires
that the estimate on the clock layer had not shown. Moving them (c6) took
the spread to 34.7 ps. The next latest are registers behind the clock gates
of the rule store and the order tracker, about 20 ps after the mean, whose
gated branches the builder balances only coarsely. The bound of 30 ps with
the stray sinks moved (c7) gave 45.8 ps and saved only 37 um2.

In c7 the routed block started recovery at 7.8 ps of hold, under the
stage's 8 ps margin, so every chunk failed its check and went back. The
stage now takes the margins as at most the slack that the block starts
with. On f2, which starts above both margins, the stage gives the same
database with and without that change.

Result
------

The release layout's breakdown, from ``make power_breakdown`` on f2, against
the baseline's, in the virus window at SS (mW, and um2 of cells):

================================  ==========  ==========  ==========  ==========
kind                              baseline    release     baseline    release
                                  mW          mW          um2         um2
================================  ==========  ==========  ==========  ==========
clock tree                        3.42        3.19        341         324
clock gates                       0.34        0.38        119         117
register clock pins               3.85        3.83        8,542       8,539
register data side                2.74        2.71        (above)     (above)
combinational                     7.79        6.92        7,130       7,159
repair buffers                    7.22        7.09        707         717
hold buffers                      0.55        0.08        134         52
port buffers                      0.57        0.05        122         71
scan enable buffers               0.01        0.01        117         116
standard cells                    26.48       24.26       17,210      17,095
leakage of the standard cells     1.69        0.91
================================  ==========  ==========  ==========  ==========

Of the 2.2 mW saved, 0.8 mW is leakage (SLVT from 15.3% to 3.5% of the
cells, most of it in the combinational logic and the repair buffers), 1.0 mW
the switching of the input ports' hold and port buffers, 0.3 mW that of the
combinational logic, which repair sized up less, and 0.2 mW the clock tree. The workload window went
from 21.07 to 19.28 mW, and the virus/workload ratio stays at 1.258.

Sign-off's record run on the same layout (``--only
bench,size,placement,power,slack,routing,constrained,exceptions,clocks
--record``, 9 passed) gave the figures below. Workload power, the ratio, the
SLVT share and the hold buffers come from our own checks.

=================================  ==============  ==============  ==========
target (against release 1.1)       release_1_1     release 1.2     met
=================================  ==============  ==============  ==========
standard cells, virus, at most     26.4 mW         24.29 mW        yes
24.3 mW                                            (50.90 less
                                                   26.60 macros)
power_mw, at most 51.0 mW          53.09 mW        50.90 mW        yes
standard cells, workload, at most  21.04 mW        19.28 mW        yes
19.3 mW
virus over workload, at least 1.2  1.258           1.258           yes
SLVT share, at most 5%             13.5%           3.5% (3,419)    yes
hold buffers, at most 300          1,429           679             no
input port hold buffers, at most   1,282           244             no
100
placed cells, at most 98,500       99,987          98,413          yes
cell area, at most 17,000 um2      17,242.7 um2    17,095.1 um2    no
setup at SS, func and mbist, at    +55.1 ps        +47.5 ps        yes
least +45 ps
hold at FF, at least +5 ps         +6.6 ps         +4.6 ps         no
clock skew, at most 30 ps          29.8 ps         34.3 ps         no
port skew                          18.3 ps         18.8 ps         yes
=================================  ==============  ==============  ==========

The worst hold at FF is a scan link in engine 2's head register. Our
extraction read no hold path under +8.1 ps, so sign-off reads this one at
least 3.5 ps tighter. It came to light only in
the record run. A hold margin of 10 ps, as in release 1.1, would cover it
at the cost of some hold buffers, and was not tried in this release.

After release 1.2.1
-------------------

Release 1.2.1 (layout f5, run release_1_2_1) met the hold and electrical
aims and missed the standard cells' power by under 0.1 mW in both windows.
Its recovery kept no LVT to RVT swap below 250 ps of slack: each chunk of
2,500 cells went back whole, since a few of its cells pulled paths under
the margins and took the rest back with them. A chunk that goes back whole
is now tried again in halves, down to 150 cells (f6, from f5's routed
ECO stage; same cells, area and wires):

==========================  ==========  ==========
figure                      f5          f6
==========================  ==========  ==========
cells kept at RVT           71,933      80,354
LVT / SLVT cells            23,281 /    14,922 /
                            3,268       3,206
standard cells, virus       24.35 mW    24.16 mW
(own check)
standard cells, workload    19.34 mW    19.18 mW
(own check)
virus over workload         1.259       1.259
power_mw (sign-off)         50.99 mW    50.80 mW
standard cells, virus       24.38 mW    24.19 mW
(sign-off)
setup at SS (sign-off)      +49.9 ps    +45.6 ps
hold at FF (sign-off)       +6.2 ps     +6.2 ps
worst slew at SS            286.8 ps    286.8 ps
(sign-off)
stage time (4 threads)      466 s       818 s
==========================  ==========  ==========

Power is our own check (``make power_ratio``); the sign-off rows come from
``signoff run --only power,slack,electrical`` on f6 (3 passed). F6 meets
both power aims, on sign-off and by our own check. Its worst setup path at
SS now runs from scan_lockup_7, the lockup latch ahead of chain 7's clk_cfg
flops, into the scan input of ``u_cfg_axi.read_addr[7]`` across the 55 ps
of inter-clock uncertainty, at +45.6 ps against the +45 ps aim; our
extraction read no path under +50.0 ps. F6 is not yet a release: its record
and release runs follow.
