release_1_2_1: the second release run of the recovered layout
=============================================================

Release 1.2's first run (run release_1_2, commit 3f5cef7) failed electrical
on trst_n's port buffer, and its record run read hold at FF at +4.6 ps
against the +5 ps that the release keeps. Release 1.2.1 is the same RTL,
bench, constraints, floorplan and hand-off abstract, with three layout
fixes (run power_1, layouts f3 to f5):

- 83d4f75: the clock tree, global route and ECO stages buffer again every
  input that timing repair left without a buffer of its own.
- b0d1733: power recovery sends a recovered cell back to its old master
  where its output slew passes the Liberty limit less 10% (9 cells), and the
  ECO keeps 9 ps of hold at FF on our extraction (8 before).
- 4204120: the pending rows for electrical and for the hold margin go,
  since a partial run on the layout of b0d1733 met both, and sign-off fails
  a pending row under which nothing fails.

It was built and judged in one make call, in a clone of the repository at
commit 4204120 whose ``build/`` was a link to an empty folder::

    make signoff SIGNOFF_ARGS="--release -j 14" THREADS=4

Synthesis and stages 1 to 12_recover took 31 minutes, and the DEF of stage
12_recover has the same sha256 (3e40493c...) as the working build's. The
whole call took 2 hours 29 minutes, beside the record run below on the
working build.

The verdict line::

    SIGNOFF FAIL prs (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.2.1 is not signed off. The one failure is the goal on cell area,
``cell_area_um2: 17143 (at most 17000)``, which stands open in
signoff/pending; a release run fails on any open item. Electrical passed all
19 items (worst slew 286.8 ps at SS against 320), and the record check found
all 20 figures within 2% of the record then committed, which was release
1.2's (cell area 17,143 against 17,095, power 50.99 against 50.90 mW).

The record of figures was renewed on the same layout after the release
commit (commit acdca14), by ``signoff run signoff/prs.toml --only
bench,size,placement,power,slack,routing,constrained,exceptions,clocks
--record -j 6`` on the working build (9 passed), which ran beside the
release run. Sign-off refuses to record in a release run.

Every own check passed, and each failed its bad case:

=================================  ==========================================
check                              result
=================================  ==========================================
scan shift, final netlist          SCAN PASS: 8 chains of 2,911 or 2,912
reset, four states, final netlist  no control output unknown in 200 cycles
SLVT share                         3.3% (3,268 of 98,482 cells)
virus against workload power       24.35 mW against 19.34 mW, 1.259
IR maps at 1.25 times              VDD 1.59% (10.05 mV), VSS 1.19%, limit 3%
floorplan and scan targets         passed, placed and final layout
hold buffers by kind               709: scan input 153, input port 242,
                                   SRAM input 2, clk_cfg register 99,
                                   other 213
=================================  ==========================================

Sign-off's figures against release 1.1 and the first 1.2 run
------------------------------------------------------------

=============================  ==============  ==============  ==============
figure                         release_1_1     release_1_2     release 1.2.1
=============================  ==============  ==============  ==============
setup, func and mbist, SS      +55.1 ps        +47.5 ps        +49.9 ps
setup, shift, SS               +675.1 ps       +735.5 ps       +734.4 ps
setup, TT / FF                 +141.9 /        +144.8 /        +143.8 /
                               +161.6 ps       +167.2 ps       +164.9 ps
hold, FF                       +6.6 ps         +4.6 ps         +6.2 ps
hold, TT / SS                  +16.8 /         +15.0 /         +13.6 /
                               +28.1 ps        +23.5 ps        +19.2 ps
placed cells                   99,987          98,413          98,482
cell area                      17,242.7 um2    17,095.1 um2    17,142.9 um2
wire length                    1.354 m         1.320 m         1.325 m
power, virus window            53.09 mW        50.90 mW        50.99 mW
of it, macros                  26.7 mW         26.60 mW        26.61 mW
IR drop, VDD, 1.0 times        1.29%           1.27%           1.28% (8.04 mV)
clock latency, SS              302 ps          327 ps          328 ps
clock skew                     29.8 ps         34.3 ps         34.9 ps
port skew                      18.3 ps         18.8 ps         16.4 ps
clock slew                     41.4 ps         40.8 ps         40.4 ps
DRC markers judged             0 of 157 win.   0 of 157 win.   0 of 157 win.
coverage, lines / branches     99.5% / 95.5%   99.5% / 95.5%   99.5% / 95.5%
mutants, all / control         93.3% / 95%     93.3% / 95%     93.3% / 95%
=============================  ==============  ==============  ==============

The worst hold at FF is still the scan link into engine 2's head register
``group_bytes[20]``, now at +6.2 ps. The ECO's margin of 9 ps took 156 hold
buffers there (104 at 8 ps on layout f3), and the block has 709 hold
buffers against release 1.2's 679, and 48 um2 more of cells.

Two power aims that the first run met are now just missed. The standard
cells draw 24.38 mW in the virus window on sign-off (50.99 less 26.61 of
macros; our own check reads 24.35) against 24.3 mW, and 19.34 mW in the
workload window (own check) against 19.3 mW. The goal power_mw, at most
51.0 mW, passes. The ECO's 52 hold buffers more and the nine cells that went back
for slew account for part of it; the rest is that recovery kept no LVT to
RVT swap below 250 ps of slack on this layout, against 411 on f3 (run
power_1). Both stand in signoff/pending.

Hand-off
--------

``make handoff`` in the same clone stopped at its first step, as it is
written to where sign-off did not pass::

    handoff: the sign-off run in build/signoff/prs ended FAIL, not PASS

So release 1.2.1 has no hand-off files, and the chip keeps release 1.1's.
The abstract that the hand-off's own views script writes from this layout
is byte for byte release 1.1's (sha256 f252a548...), and the DEF's PINS
section, die area and the places of all 14 macros equal release 1.2's, which
equal release 1.1's.

Checks beside the run
---------------------

- ``make ir_mbist`` on the working build (the same DEF) gave the memory
  BIST IR drop: 1.76% on VDD (11.07 mV) and 1.39% on VSS at 1.25 times its
  52.7 mW, and 1.41% on VDD at 1.0 times, as in release 1.2.
- ``signoff run --only slack,electrical,clocks`` on the layouts f4 and f5
  chose the ECO's hold margin (run power_1).

Commits after 4204120 up to the record of this run change no input of the
layout or of sign-off. They renew runs/signoff.csv and add the records, the
README, the documents and the routed picture, and reword the reasons in
signoff/pending, with two rows added for the power aims.
