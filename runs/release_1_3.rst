release_1_3: the mended RTL laid out and judged again
=====================================================

Release 1.2.1's RTL had four defects that show at the ports. Release 1.3
mends each at its cause and lays the block out again from the RTL, with the
flow, settings and floorplan of release 1.2.1:

- 7de3702: a one-cycle rst_core_n from power-up could start a memory BIST
  run from the synchronizer's power-up values. The start edge now needs the
  request seen low after the reset (one flop more).
- 8fef898, ea58a61 and f83869c: an engine lost write turns of the
  output FIFO when a short parse came right behind a long one, and with
  three engines a head register was released too late for the next load.
  A write that the turn's engine doesn't need goes to the next full hold
  register, the hold register refills in the cycle of its write, and a head
  register is free once its last transition has left the loop (three flops
  more).
- 0188ca0: a read overtook a complete write taken before it while an
  earlier write response was held. cfg_arready now waits while a complete
  write is held.
- e14bc87: STATUS read IDLE alone for one cycle at the end of a BIST run.
  PROGRAMS_LOST now sets in the cycle in which BIST_HOLD clears (one flop
  less).

Each has a bench test that fails on release 1.2.1's RTL and passes on the
mended RTL (run on the RTL with the simulator, and on the final netlist in
this run):

===============================  ============================================
test                             on release 1.2.1's RTL
===============================  ============================================
reset check, one-cycle resets    netlist: in_ready unknown in 1,599 of 1,600
(``reset_sim_short_*``)          cycles; RTL from random power-up values:
                                 in_ready low for 1,285 cycles in 5 of 8
core_reset_short, random start   STATUS 0x11 and in_ready low for 1,277
(``bench_random_start``)         cycles in 5 of 8 power-ups
depth_mix                        0.4314 heads per cycle, short head every 8,
                                 start phase 3 (5 of 24 segments fail)
``bench_engines ENGINES=3``      0.3409 back to back, 0.3620 with random
                                 gaps at three heads in eight cycles
axi (order checks appended)      read of 0x0118 returned the value from
                                 before the write presented with it
mbist (STATUS checks appended)   STATUS 0x01 five core cycles before
                                 in_ready rose, paused and not paused
===============================  ============================================

The four-state RTL simulation does not show the first defect, since an
unknown start edge takes the else branch of the sequencer. The netlist and
the runs from random power-up values do. The bench keeps to sign-off's
twelve runs, so the AXI order and STATUS checks run after the axi and
mbist runs.

First release run, beside the record
------------------------------------

The layout was built once in the working build, and the release run
started at commit 7d14f0d in a clean clone with an empty build folder while
the record run renewed runs/signoff.csv on the working build. Both builds
gave the same DEF of stage 12_recover (sha256 20256064...). The release run
compared against the record then committed, release 1.2.1's, and ended in::

    SIGNOFF FAIL prs (not signed off): 27 passed; failed: goals, record; not applicable: frozen, antenna, rebuilt, levels, faults

    fail cell_area_um2: 17158 (at most 17000)
    fail excepted_endpoints: 1826, recorded as 1834 (within 0.02)

The record check failed on the excepted endpoints, which the mends changed
from 1,834 to 1,826, against the record of release 1.2.1. The renewed
record was committed (11a8cac), and the pending rows were given the new
figures (c626fae).

Release run
-----------

A second release run at c626fae was cut off when its machine stopped, with
its build folder. The release run was then made at commit 739d45e, which
differs from c626fae in documents and in the reset check's tdo (below), in
a clean clone with an empty build folder: ``make signoff
SIGNOFF_ARGS="--release -j 14" THREADS=4`` took 2 h 35 min from the empty
folder to the end of the own checks. Its DEF of stage 12_recover is the
first run's (sha256 20256064...), and it ended in::

    SIGNOFF FAIL prs (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

    fail cell_area_um2: 17158 (at most 17000)

The record check passed (22 of 22 items) against the renewed record, so
the cell-area goal is the one failure.

Every own check passed, and each failed its bad case, in both release
runs with the same figures (the release run at 739d45e also checked tdo
after one-cycle resets):

=================================  ==========================================
check                              result
=================================  ==========================================
scan shift, final netlist          SCAN PASS: 8 chains of 2,912 or 2,913
reset, four states, final netlist  no control output unknown in 200 cycles
one-cycle resets, final netlist    passed from unknown values and 8 seeds
random power-up, RTL bench         core_reset_short passed with 8 seeds
three engines                      0.3750 back to back and with gaps; 0.3750
                                   lowest with mixed depths
SLVT share                         2.7% (2,631 of 99,061 cells)
virus against workload power       24.34 mW against 19.40 mW, 1.254
IR maps at 1.25 times              VDD 1.59% (9.99 mV), VSS 1.26%, limit 3%
floorplan and scan targets         passed, placed and final layout
hold buffers by kind               670: scan input 149, input port 289,
                                   clk_cfg register 47, other 185
=================================  ==========================================

Sign-off's figures against release 1.2.1
----------------------------------------

=============================  ==============  ==============
figure                         release 1.2.1   release 1.3
=============================  ==============  ==============
setup, func and mbist, SS      +49.9 ps        +52.0 ps
setup, shift, SS               +734.4 ps       +778.2 ps
setup, TT / FF                 +143.8 /        +147.4 /
                               +164.9 ps       +167.6 ps
hold, FF                       +6.2 ps         +5.6 ps
hold, TT / SS                  +13.6 /         +16.4 /
                               +19.2 ps        +24.2 ps
synthesized cells              85,964          86,254
placed cells                   98,482          99,061
cell area                      17,142.9 um2    17,157.5 um2
wire length                    1.325 m         1.323 m
power, virus window            50.99 mW        50.96 mW
of it, macros                  26.61 mW        26.65 mW
IR drop, VDD, 1.0 times        1.28%           1.27% (7.99 mV)
clock latency, SS              328 ps          360 ps
clock skew                     34.9 ps         40.7 ps
port skew                      16.4 ps         16.1 ps
clock slew                     40.4 ps         47.9 ps
worst slew, SS                 286.8 ps        288.1 ps
DRC markers judged             0 of 157 win.   0 of 157 win.
coverage, lines / branches     99.5% / 95.5%   99.6% / 95.2%
mutants, all / control         93.3% / 95%     93.3% / 95%
=============================  ==============  ==============

Setup at SS is the transition loop of engine 3, as before. The new write
grant reaches the loop registers' enables and the head buffer's SRAM
enable, and none of those paths is among the worst. The worst hold at FF
moved to the scan link from the order tracker into the output register
(+5.6 ps, against the +5 ps that the release keeps). The clock tree came
out 32 ps longer and 5.8 ps more skewed than release 1.2.1's; its slew
stays under the 60 ps limit. The arrivals of clk_core at the 23,137
registers at SS (layout tool, extracted wires) spread from 335.3 to
377.2 ps about a mean of 356.0 ps. Of the 477 registers more than 15 ps
late, 345 are engine 2's loop and 21 engine 3's loop, in the south-west
quadrant, and 74 the rule store at the inner corner. The earliest are the order tracker's mask registers.
The tree was not rebuilt for it in this release. Branch
coverage fell by 0.3 points, since the mends added branches that the bench
reaches less often.

Hand-off
--------

``make handoff`` refuses without a passing sign-off, so release 1.3 has no
hand-off files and the chip keeps release 1.1's. The abstract that the
hand-off's views script writes from this layout is byte for byte release
1.1's (sha256 f252a548...), and the DEF's PINS section (f10a2231...), die
area and the places of all 14 macros (065f1083...) equal release 1.2.1's.

Checks beside the run
---------------------

- ``make ir_mbist`` on the working build, the same layout: 52.3 mW (38.1
  of macros) over the BIST window, 1.40% on VDD at 1.0 times, and 1.75%
  VDD and 1.39% VSS at 1.25 times.
- The throughput suite of 472 runs (four engines with a short head every
  3rd to 8th head at every offset and phase, random depths, bursts and
  gaps; three engines saturated and at three heads in eight cycles) gave
  0.5000 and 0.3750 heads per cycle wherever the input offered that much,
  and 32 runs that compare every extracted field gave no wrong vector. It
  is a scratch bench outside the repository; depth_mix and bench_engines
  are its part in the bench.
- CI (``.ci/run`` with an empty HOME in a clean clone) passed in 664 s at
  11a8cac and in 1,079 s at 739d45e, beside the release run.

The check with one-cycle resets of the first release run left tdo out: its
flop resets on trst_n, which the check held low from time zero, and the
simulator kept it unknown until an edge of tck or trst_n. Commit 56a2ce3
drives trst_n unknown and low a picosecond later, so the TAP resets on that
edge, and checks tdo too. Without the edge it reports ``cycle 0 after reset:
unknown tdo``. The release run at 739d45e ran it with tdo.
