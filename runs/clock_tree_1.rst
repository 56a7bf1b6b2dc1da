Clock trees and the SRAM clock lead
===================================

These runs built stage 7 of the flow (``make cts``) on the placed design of
``place_1``: the clk_core, clk_cfg and tck trees from the north-west corner,
the SRAM clocks hung on the register tree, clk_cfg balanced to clk_core, and
setup and hold repair with the SS and FF libraries loaded together. They
decided how the SRAM clocks are built. Figures are the flow's own estimates
from placement, at SS unless FF is named.

The trees
---------

The tree builder gets LVT buffers (BUFx4 to BUFx12f, BUFx16f at the root),
a skew limit of 30 ps and a slew aim of 70 ps. Trunk nets, which drive only
tree buffers, get a rule of double width and spacing and are routed on M5 to
M7. Estimates of clock wires take M5's values. From ``7_cts.log`` of the last
run::

    [INFO CTS-0901]  Latency 312.2 - 336.0 ps, skew 23.8 ps, largest slew at a register 69.9 ps, wire 69406 um
    clock tree: 383 trunk nets on M5-M7 with rule clock_double
    clock tree: 14 small gated clocks buffered

The 14 small gated clocks are the SRAM clock gates, each of which drives a
single SRAM clock pin. All other gates drive 16 registers or more through
buffers of their own or directly.

SRAM clocks
-----------

The SRAM clock gates are taken off clk_core before the tree is built and hung
on a tap of the register tree after it, so that each SRAM is clocked about
20 ps ahead of the flops that drive its inputs. The inputs of every SRAM keep
over 400 ps of setup slack after placement, so the lead costs nothing there,
and it covers most of the macros' 50 ps hold.

The first tries hung each gate straight on the tap that the arrival asked
for. The leads came out between -45 and +51 ps. Three faults showed in the
paths:

- Placement had put the SRAM gates next to their enable logic, up to 95 um
  from the SRAM. The gate's buffer then drove the 25 fF SRAM clock pin over
  that wire, 62 ps with a slew of 86 ps for a BUFx4.
- A gate on a trunk net loaded that net, and the registers under it moved by
  up to 20 ps, so that later SRAMs aimed at drivers that had moved.
- Where only a root-level tap was early enough, the feed wire ran up to
  330 um and the gate saw a slew of 305 ps.

The script now moves each gate into the SRAM's pin channel and makes it an
ICGx2 LVT, gives the gate a BUFx12f next to the SRAM pin, and feeds the gate
from a buffer of its own that stands at the tap's nearest cell. Beyond 80 um
a repeater halfway keeps the edge sharp. Delay buffers ahead of the gate take
up what is left, and the gate buffer is sized last. The whole branch is then
kept from repair by dont_touch.

=============================  ==============  ==============
SRAM lead (ps, estimate)       early tries     last run
=============================  ==============  ==============
SS, least                      -45.3           10.1
SS, most                       51.3            25.2
FF, least                      not measured    2.9
FF, most                       not measured    17.3
slew at the gate's clock pin   up to 305       under 40
=============================  ==============  ==============

The lead shrinks at FF, since the branch is mostly cell delay. Two SRAMs
(u_engine[0].u_extract.u_program and u_out_fifo.u_sram_lo, near 3 ps at FF)
lean on hold buffers for the rest of their 50 ps.

On extracted wires the lead came out lower where the feed ran far. The three
SRAMs of engine 0 and engine 1's low SRAM fell from 10 to 22 ps to between
-7.5 and +1.0 ps at SS (-13.5 to -4.9 ps at FF), because their feeds and
repeaters had been estimated as trunk wire on M5 but were routed on the
lower layers.
The feeds and repeaters now take the trunk's rule as well. In the next run
the same four SRAMs read +0.5 to +8.4 ps at SS and -7.4 to +0.9 ps at FF on
extracted wires, and the other ten kept 5.9 to 25.8 ps. Hold repair pads the
SRAM inputs where the lead is short, and sign-off met hold on the first
routed layout, SRAM inputs included.
The estimate still runs some 10 ps ahead of the extraction on those long
feeds, which a trim of the delay buffers in the ECO stage could take up.

clk_cfg
-------

The clk_cfg tree is small and came out about 90 ps ahead of clk_core. The
script finds the 88 clk_core flops that exchange paths with the 160 clk_cfg
flops and adds BUFx2 RVT cells at the clk_cfg root until their mean arrivals
meet. Five buffers left clk_cfg 7.9 ps from clk_core at the crossing.

Repair
------

After the tree the constraints are read again with ``clock_tree_built`` set,
so that the port budgets count from the mean arrival. Setup repair ended at
a miss of 3.0 ps on rst_core_n to in_ready, which the later stages recover.
Hold repair at FF with a margin of 10 ps added 3,299 buffers. Of the hold
buffers, 1,935 end at a scan input (one flop's output into the next flop's
scan input, timed because the flow leaves scan_en free), 469 at the input
stage, whose hold budget is 0 ps outside, and 773 more stand in chains ahead
of those.

From ``7_cts_clocks.rpt`` (estimate) and ``11_eco_clocks.rpt`` (extracted)
of the same run::

    clock    corner   sinks      count   min_ps  mean_ps   max_ps spread_ps
    clk_cfg  slow     registers    160    295.3    299.1    304.0      8.7
    clk_core slow     registers  23100    285.3    303.3    316.5     31.2
    clk_core slow     macros        14    276.6    284.2    295.9     19.3
    clk_core fast     registers  23100    167.1    177.4    188.4     21.3

    clk_cfg  slow     registers    160    313.0    317.8    322.4      9.4
    clk_core slow     registers  23100    295.4    313.0    331.5     36.1
    clk_core fast     registers  23100    179.1    190.1    205.6     26.5

Sign-off's clocks check passed on the first routed layout, with 48.5 ps of
clock skew, 14.5 ps of port skew and a clock slew of 48.4 ps
(``route_1``).
