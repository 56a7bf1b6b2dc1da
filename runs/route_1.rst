First routed database and sign-off timing
=========================================

These runs took the placed design through the clock tree, global and
detailed routing, fill and the finish stage (``make eco``), streamed the GDS
and ran the sign-off timing checks on it (``signoff run signoff/prs.toml
--only slack,electrical,clocks --out build/signoff_quick``). The first pass
found four faults in the flow, and the second pass carries their fixes.

First pass
----------

The layout routed clean. Global routing ended with 168 gcell edges over the
capacity that it keeps back for the detailed router (25% a layer), and none
over the real capacity. The detailed router left no marker, no antenna
violation and no open.

Sign-off passed all 63 slack items, setup and hold in the three modes at SS,
TT and FF on its own extraction, and all 33 clock items. It failed one
electrical item::

    FAIL  electrical   18 of 19 items passed, 1544 s
            fail port_buffers: 76 ports meet logic with no buffer or pad between: cfg_araddr[0], ...
    PASS  slack        63 of 63 items passed, 1549 s
    PASS  clocks       33 of 33 items passed, 3577 s
    figures: period_ns=1.111 setup_slack_ns=0.057989 hold_slack_ns=0.000982

The clocks check alone took an hour on this block, which matters when the
quick check runs between layouts.

Faults found and fixed
----------------------

Port buffers. Placement buffers no port, and repair had put buffers on most
but not on 76, mostly AXI inputs. The clock tree stage now begins with
``buffer_ports`` on all inputs and outputs (BUFx4 RVT).

Our own extraction. The finish stage reported a clk_core latency of 166 ps
and a hold miss of 40 ps on the head inputs, where placement had estimated
298 ps. Sign-off's SPEF gives 21.1 fF on the root net clknet_0_clk_core, and
our timer had 2.3 fF on it, the pin loads alone. Without ``-for_timing`` the
router's extraction is written for a SPEF and not handed to the timer. Both
the finish and the ECO stage now extract with ``-for_timing``. On the second
pass, before the port buffers, the finish stage read +34.5 ps setup and
+1.1 ps hold.

Scan enable nets. Sign-off's timer warned on every scan_en buffer net::

    [WARNING STA-1652] .../parasitics/SS.spef line 886083, pin scan_enable_0_0:212 not found.

The scan stitching stage named each scan_en buffer and its output net alike,
so that the SPEF reader took the net's inner nodes for the buffer's pins.
The nets are now called ``scan_enable_L_N_net``. This changes stage 5, which
the sign-off parasitics need.

Reference pin. A stage that loads a database with a tree read the
constraints before it had any wire estimate, so that ``at_mean_arrival``
picked a register on cell delays alone. ``load_stage`` now estimates the
wires first.

Second pass
-----------

=======================  ==========  ==========  ==============  ==========
stage                    setup (ps)  hold (ps)   area (um2)      parasitics
=======================  ==========  ==========  ==============  ==========
7 clock tree             -2.6        +10.0       33,220          estimate
8 global route, before   -53.7       -6.6                        estimate
8 global route, after    +4.8        +9.4        33,539          estimate
10 finish                +29.7       +4.7        33,539          extracted
=======================  ==========  ==========  ==============  ==========

Area is that of cells, taps and macros, 45% of the core.

The setup miss after the tree is on rst_core_n to in_ready, the reset
feed-through that now passes two port buffers. Global-route repair resized
15,988 cells, removed 817 buffers, added 1,168 and then 2,832 hold buffers.

Global routing now left 2,551 edges over the kept-back capacity, none over
the real one, and the detailed router again left no marker. The congested
edges are nearly all horizontal and lie between x = 150 and 200 um from the
notch corner (y = 125 um) to the north edge, which is engine 1's SRAM column
and extract program. The SRAMs block M1 to M4, so every east-west wire
between engines 0 and 1 and the rule store, input stage and order tracker
crosses that column on M6 alone. Edges over the kept-back capacity, by
25 um cell (x across, y up)::

           0    25    50    75   100   125   150   175   200   225   250
    250    0     0     0     0     0     0    99     2     0     0     0
    225    0     0     0     0     0     0   137    25     0     0     0
    200    0     0     0     0     0     0   173    74     1     0     0
    175    0     0     0     0     4     0   184   158     1     0     0
    150    0     0     0     2     8     2   312   194     2     0     0
    125    0     0     0     0     0     0   304   236    15     0     0

Since the detailed router closes it, we leave the floorplan as it is. If a
later netlist grows, the column's pin channel or a gap between engine 1's
two SRAMs is where tracks can be won.

Sign-off passed all three groups on the second pass::

    PASS  electrical   19 of 19 items passed, 1388 s
    PASS  slack        63 of 63 items passed, 1391 s
    PASS  clocks       33 of 33 items passed, 3140 s
    figures: period_ns=1.111 setup_slack_ns=0.04595 hold_slack_ns=0.004938

=====================================  ==============  ==============
sign-off figure                        first pass      second pass
=====================================  ==============  ==============
setup slack, func SS (ps)              +58.0           +46.0
hold slack, func FF (ps)               +1.0            +4.9
clk_core mean arrival SS / FF (ps)     302.5 / 189.0   315.7 / 193.4
clk_cfg mean arrival SS / FF (ps)      304.3 / 183.3   321.4 / 195.3
clock skew (ps)                        48.5            35.4
port skew (ps)                         14.5            19.1
clock slew (ps)                        48.4            54.3
=====================================  ==============  ==============

The clock slew is within 6 ps of the 60 ps limit at TT.

The ECO stage, run on sign-off's SPEF of this layout, read +45.4 ps setup and
+4.9 ps hold with the flow's constraints and found nothing to mend.

Third pass
----------

The third pass gives the SRAM clock feeds the trunk's rule
(``clock_tree_1``), and is the database that ``signoff/prs.toml`` names
(``build/flow/11_eco.def`` and ``11_eco.gds``).

=======================  ==========  ==========  ==============  ==========
stage                    setup (ps)  hold (ps)   area (um2)      parasitics
=======================  ==========  ==========  ==============  ==========
7 clock tree             -3.0        +10.0       33,200          estimate
8 global route, before   -67.1       -6.4                        estimate
8 global route, after    +8.6        +8.9        33,512          estimate
10 finish, 11 ECO        +25.9       +5.5        33,512          extracted
=======================  ==========  ==========  ==============  ==========

Global routing left 2,445 edges over the kept-back capacity and none over the
real one, in the same column as before. The router, antenna check and DRC
checker left nothing. The block has 103,749 cells, 13.8% of them SLVT.

Not run: the quick sign-off check on the third pass, DRC and LVS on the GDS,
IR drop and power, which a whole sign-off run covers.
