release_1_2: the release run of the recovered layout
====================================================

Release 1.2 was built and judged in one make call, in a clone of the
repository at commit 3f5cef7 whose ``build/`` was a link to an empty folder::

    make signoff SIGNOFF_ARGS="--release -j 14" THREADS=4

THREADS=4 pins the layout tool's thread count to the one that the working
build used. Synthesis and stages 1 to 12_recover took 25 minutes, and the
DEF of stage 12_recover has the same sha256 (b279dd9c...) as the working
build's, on which the record of figures was renewed (run power_1). The
sign-off command then took 113 minutes and the own checks 18.

The verdict line::

    SIGNOFF FAIL prs (not signed off): 27 passed; failed: electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.2 is not signed off. The two failures:

- goals: ``cell_area_um2: 17095 (at most 17000)``. The goal stands open in
  signoff/pending with what was tried, and a release run fails on any open
  item.
- electrical: ``port_buffers: 1 ports meet logic with no buffer or pad
  between: trst_n``. The clock tree stage had given trst_n a buffer, and its
  timing repair removed it again and hung the TAP's resets and three repair
  buffers on the port. The record run had left the electrical check out, so
  this came to light only here.

The fix followed at commit 83d4f75: the clock tree, global route and ECO
stages buffer again every input that repair left without a buffer of its
own. On the rebuilt layout trst_n drives one BUFx4, and ``signoff run
--only electrical`` passed the port buffer item but failed slew on one pin::

    fail slew/func/SS: 1 pins over; worst _123459_/Y 0.3236 ns (at most 0.32)

That layout differs from the release layout (98,430 cells, 17,139.1 um2,
setup +50.0 and hold +8.1 ps on our extraction), and its ECO stage, which
repairs slew on our own extraction, left this pin 3.6 ps over sign-off's
limit. Both failures stand in signoff/pending under electrical. The next
step is a slew margin in the ECO stage that covers the gap, then a new
release run.

Every other check passed, equivalence of the routed netlist with the RTL,
the bench on both netlists, coverage and mutants among them. The record
check found all 22 figures equal to those of the record run.

Every own check passed, and each failed its bad case:

=================================  ==========================================
check                              result
=================================  ==========================================
scan shift, final netlist          SCAN PASS: 8 chains of 2,911 or 2,912
reset, four states, final netlist  no control output unknown in 200 cycles
SLVT share                         3.5% (3,419 of 98,413 cells)
virus against workload power       24.26 mW against 19.28 mW, 1.258
IR maps at 1.25 times              VDD 1.59% (10.02 mV), VSS 1.19%, limit 3%
floorplan and scan targets         passed, placed and final layout
hold buffers by kind               679: scan input 147, input port 244,
                                   clk_cfg register 92, other 196
=================================  ==========================================

Sign-off's figures against release 1.1
--------------------------------------

=============================  ==============  ==============
figure                         release_1_1     release 1.2
=============================  ==============  ==============
setup, func and mbist, SS      +55.1 ps        +47.5 ps
setup, shift, SS               +675.1 ps       +735.5 ps
setup, FF                      +161.6 ps       +167.2 ps
hold, FF                       +6.6 ps         +4.6 ps
hold, SS                       +28.1 ps        +23.5 ps
placed cells                   99,987          98,413
cell area                      17,242.7 um2    17,095.1 um2
wire length                    1.354 m         1.320 m
power, virus window            53.09 mW        50.90 mW
of it, macros                  26.7 mW         26.60 mW
IR drop, VDD, 1.0 times        1.29%           1.27% (8.02 mV)
clock latency, SS              302 ps          327 ps
clock skew                     29.8 ps         34.3 ps
port skew                      18.3 ps         18.8 ps
clock slew                     41.4 ps         40.8 ps
DRC markers judged             0 of 157 win.   0 of 157 win.
coverage, lines / branches     99.5% / 95.5%   99.5% / 95.5%
mutants, all / control         93.3% / 95%     93.3% / 95%
=============================  ==============  ==============

The clock latency rose by 25 ps with the tree's tighter skew bound, which
took longer chains of leaf buffers. The same three mutants survive.

Hand-off
--------

``make handoff`` in the same clone stopped at its first step, as it is
written to where sign-off did not pass::

    handoff: the sign-off run in build/signoff/prs ended FAIL, not PASS

So release 1.2 has no hand-off files. The abstract was compared by the
hand-off's own views script instead (below).

Checks beside the run
---------------------

- ``make ir_mbist`` on the working build (the same DEF) gave the memory
  BIST IR drop: 1.76% on VDD (11.06 mV) and 1.39% on VSS at 1.25 times its
  52.7 mW, and 1.40% on VDD at 1.0 times.
- ``make ci`` passed from an empty build folder at 2afff81 in 19 minutes
  and at 712cd24 in 20 minutes, each beside a sign-off run.
- Release 1.1 still builds from its tag: ``make eco_counter THREADS=4`` in a
  clone at ``v1.1`` gave the stage 12_eco_counter DEF with the sha256 of
  release_1_1 (99dc1063...).
- The abstract that release 1.1's database gives, written by the hand-off's
  own script in that clone, is byte for byte the one of release 1.2 (sha256
  f252a548...). The hand-off has no separate pin file; the DEFs' PINS
  sections, die areas and the places of all 14 macros are equal too.

Commits after 3f5cef7 up to the record of this run change no input of the
layout or of sign-off. They add the records, the README and the documents,
reword the reasons in signoff/pending without changing a key, and extend
tools/README.rst.
